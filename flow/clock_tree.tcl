# Before the tree: clock gate copies, the clk trunk, tree settings
source $::env(RASTERIZER_ROOT)/flow/placement_padding.tcl
source $::env(RASTERIZER_ROOT)/flow/clock_gate_clones.tcl
source $::env(RASTERIZER_ROOT)/flow/clock_trunk.tcl

# Timing repair after the tree stops on the tree's non-default rules (ODB-0445, GRT-0183).
set_cts_config -apply_ndr none

# The stock step that follows clones every clock inverter beside each of its loads, which took the spine inverters
# apart, one copy per branch, and left each spine head driving up to twelve copies at 0.8 ns of slew. The clk
# tree's inverters come in pairs by design, so the step is skipped.
rename ::repair_clock_inverters ::repair_clock_inverters_stock
proc ::repair_clock_inverters {args} {
  puts "repair_clock_inverters skipped: the clk tree's inverters are paired by design"
}
