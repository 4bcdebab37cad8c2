# Before the tree: clock gate copies, the clk trunk, tree settings
source $::env(RASTERIZER_ROOT)/flow/placement_padding.tcl
source $::env(RASTERIZER_ROOT)/flow/clock_gate_clones.tcl
source $::env(RASTERIZER_ROOT)/flow/clock_trunk.tcl

# Timing repair after the tree stops on the tree's non-default rules (ODB-0445, GRT-0183).
set_cts_config -apply_ndr none
