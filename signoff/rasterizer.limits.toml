# Coverage rasterizer: the specification's limits for the flat block

kind = "block"
kit = "sky130hd"
cells = 74000                      # twice the planned 37,000; the planned size itself is tracked as placed
related_clocks = [["clk", "aclk"]] # aclk is clk divided by two, rising edges aligned

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"                 # signals on met1 to met4
top_supply_layer = "met5"          # met4 and met5 carry the grid

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# Clocks

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.0

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 24.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.36]

# Ports in functional mode

[[timing.port]]
name = ["seg_*"]
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["cov_*"]
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 10.8]
output_ns = [0.0, 10.8]

# Every port in every mode

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15.0

# Throughput on the sustained workload

[[goal]]
figure = "bench_walker_rate"
min = 0.6

# Outline at the specification's 45% utilization, fixed at RTL freeze. The first routed design holds
# 3.279 mm2 of standard cells, taps and SRAMs (940,925 + 61,673 + 2,276,308 um2); at 45% that needs a
# 7.29 mm2 core, and with the 1,240 um height set by the neighbors' outlines and a 10 um to 12 um
# core margin the die is 6,013 x 1,240 um (aspect 4.85). The bound leaves 0.6% for closure's growth.

[[goal]]
figure = "die_area_um2"
max = 7500000
