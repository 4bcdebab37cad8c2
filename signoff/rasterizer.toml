# Sign-off of the flat rasterizer block, base revision
include = "signoff/rasterizer.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/rasterizer/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/rasterizer/base/6_final.odb"
gds = "build/flow/results/sky130hd/rasterizer/base/6_final.gds"

# The layout is made with a run-time copy of the kit's LEF that gives every input pin an antenna gate area
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[timing.macro_pin]]
name = ["*u_sram/u_macro/addr0", "*u_sram/u_macro/addr1", "*u_sram/u_macro/wmask0"]
reason = "the SRAM's Liberty limits these inputs to 0.04 ns, which no kit cell meets at the slow corner; the SDC holds them to 1.0 ns"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets beyond the locked functional entries. In shift the functional ports keep their functional
# budgets against the 40 ns test clock; scan ports have half the test period in shift and the core budget in func.
[[timing.port]]
name = ["seg_*", "cov_*"]
modes = ["shift"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 10.8]
output_ns = [0.0, 10.8]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]
optional = true

# Scan chains are stitched in the netlist; the RTL declares the ports with scan_out tied low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; functional mode holds scan_en and test_mode at 0"
