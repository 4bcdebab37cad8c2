# Sign-off of the flat rasterizer block, base revision
include = "signoff/rasterizer.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/rasterizer/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/rasterizer/base/6_final.odb"
gds = "build/flow/results/sky130hd/rasterizer/base/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan chains are stitched in the netlist; the RTL declares the ports with scan_out tied low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; functional mode holds scan_en and test_mode at 0"
