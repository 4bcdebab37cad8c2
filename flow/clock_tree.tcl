# Before the tree: SRAM clock pins off their nets, tree settings
source $::env(RASTERIZER_ROOT)/flow/placement_padding.tcl

set block [ord::get_db_block]

# The tree builder gives macro clock pins a tree of their own, which clocks them apart from the flops on the
# same gated net. The SRAM pins are taken off here and hung on a leaf of their net's register tree afterwards.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term {clk0 clk1} {
    set iterm [$inst findITerm $term]
    lappend ::sram_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off their nets: [llength $::sram_clock_pins]"

# Timing repair after the tree stops on the tree's non-default rules (ODB-0445, GRT-0183).
set_cts_config -apply_ndr none
