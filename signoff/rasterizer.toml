# Sign-off of the flat rasterizer block, base revision
include = "signoff/rasterizer.limits.toml"
design = "design.json"
patience = 4

# The final database is the routed base after the ECO's second round (variant eco); the rounds' own inputs
# are extracted with -D variant=base and -D variant=eco1.
[vars]
variant = "eco"

[files]
synth = "build/flow/results/sky130hd/rasterizer/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/rasterizer/$variant/6_final.odb"
gds = "build/flow/results/sky130hd/rasterizer/$variant/6_final.gds"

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

# Inputs that the interface names but the block does not read, and responses that are always OKAY
[[allow]]
what = "unread_input"
names = ["seg_data[114]", "seg_data[115]", "seg_data[116]", "seg_data[117]", "seg_data[118]", "seg_data[119]",
         "seg_data[120]", "seg_data[121]", "seg_data[122]", "seg_data[123]", "seg_data[124]", "seg_data[125]",
         "seg_data[126]", "seg_data[127]"]
reason = "bits 127:114 of the segment word are reserved and ignored (interface, Segment word)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "AXI4-Lite address bits 1:0 are ignored, since every register is a word (interface, AXI4-Lite)"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[*]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "every writable bit of the register map lies in bits 1:0, so only byte strobe 0 and write data bits 1:0 are read (interface, Register map)"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "both AXI4-Lite responses are always OKAY (interface, AXI4-Lite)"

# Resets
# Each raw reset is synchronized by its own two-stage chain. The port handshake flops alone are also cleared
# by the raw reset, so that the ports stop at once, and are held clear by the synchronized reset, so their D
# input is 0 when the raw reset is released (specification, Resets; design review R2).
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
to = ["u_core_reset.stages", "u_axi_reset.stages"]
modes = ["func"]
reason = "two-stage reset synchronizers, asserted asynchronously and released on the clock"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_segment_input.seg_ready", "u_coverage_output.cov_valid"]
modes = ["func"]
reason = "port handshake flops cleared at once by rst_n and held clear by the synchronized core reset until after its release, so D is 0 at the asynchronous release"

[[crossing]]
scheme = "other"
from = ["aresetn"]
to = ["u_axi_registers.s_axi_arready", "u_axi_registers.s_axi_awready", "u_axi_registers.s_axi_bvalid",
      "u_axi_registers.s_axi_rvalid"]
modes = ["func"]
reason = "AXI handshake flops cleared at once by aresetn and held clear by the synchronized AXI reset until after its release, so D is 0 at the asynchronous release"
