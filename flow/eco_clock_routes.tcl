# Clock ECO trials on the routed base (make eco-clock-trial, record runs/eco_clock_routes.rst), outside make
# eco-base and sign-off. The flow's global routing put parts of the trunk feeds and tap nets on met1 and met2
# (clock_trunk_east_5_2 on route-10: 540 um of met1, 1,061 ohm at ss against 221 on its western twin), although
# flow/global_route_setup.tcl asks for met3 and met4 on clock nets, and the eastern taps came 0.15 to 0.45 ns later
# than the western ones (skew 0.749 ns at ss, run signoff-7 on eco-27). This script routes the tree's upper nets
# again within a layer range of the session's own (ECO_CLOCK_NETS, ECO_CLOCK_MIN_LAYER), and can give a tap net
# with ECO_CLOCK_SPLIT loads or more a second driver. Only the copies move; timing follows from the new wires and
# copies alone, and sign-off's extraction judges it.
source $::env(RASTERIZER_ROOT)/flow/eco_session.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The upper tree: clock nets driven by a tree cell whose loads are all tree cells (buffers and inverters with one
# input and one output), so every register leaf, clock gate, SRAM clock pin and antenna diode keeps its wires, and
# only nets whose pins span more than ECO_CLOCK_MIN_SPAN um (half perimeter) are routed again.
set min_span [expr {[info exists ::env(ECO_CLOCK_MIN_SPAN)] ? $::env(ECO_CLOCK_MIN_SPAN) : 150}]
set name_pattern [expr {[info exists ::env(ECO_CLOCK_NETS)] ? $::env(ECO_CLOCK_NETS) : "*"}]
set min_layer [expr {[info exists ::env(ECO_CLOCK_MIN_LAYER)] ? $::env(ECO_CLOCK_MIN_LAYER) : "met3"}]
proc tree_cell {master} {
  if {[$master isBlock] || [regexp {dlclkp} [$master getName]]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}
set targets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] || ![string match $name_pattern [$net getName]]} {
    continue
  }
  set driver ""
  set upper 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
    if {![tree_cell $master]} {
      set upper 0
    }
  }
  if {!$upper || $driver eq ""} {
    continue
  }
  set box [$net getTermBBox]
  if {([$box dx] + [$box dy]) < $min_span * $dbu} {
    continue
  }
  lappend targets $net
}
puts "ECO clock routes: [llength $targets] upper clock nets spanning $min_span um or more are routed again"

# Tap nets with ECO_CLOCK_SPLIT loads or more get a second driver: a copy of the tap buffer on the same feed, at
# the centre of the half of the loads that lies farther from the tap along the net's longer side, takes that half.
# The tap, its copy and the feed are routed again with the upper nets.
set split_min [expr {[info exists ::env(ECO_CLOCK_SPLIT)] ? $::env(ECO_CLOCK_SPLIT) : 0}]
set copies {}
if {$split_min > 0} {
  foreach net [$block getNets] {
    if {![regexp {^clock_tap_(west|east)_\d+$} [$net getName]]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] < $split_min} {
      continue
    }
    set box [$net getTermBBox]
    set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
    lassign [$driver getLocation] driver_x driver_y
    set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
    set placed {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      lappend placed [list [expr {$axis == 1 ? $x : $y}] $x $y $iterm]
    }
    set placed [lsort -real -index 0 $placed]
    set half [expr {[llength $placed] / 2}]
    set low [lrange $placed 0 [expr {$half - 1}]]
    set high [lrange $placed $half end]
    set low_mean [expr {[tcl::mathop::+ {*}[lmap item $low {lindex $item 0}]] / double([llength $low])}]
    set high_mean [expr {[tcl::mathop::+ {*}[lmap item $high {lindex $item 0}]] / double([llength $high])}]
    set far [expr {abs($high_mean - $driver_at) >= abs($low_mean - $driver_at) ? $high : $low}]
    set x [expr {round([tcl::mathop::+ {*}[lmap item $far {lindex $item 1}]] / double([llength $far]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $far {lindex $item 2}]] / double([llength $far]))}]
    set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_copy]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set feed [[$driver findITerm A] getNet]
    [$copy findITerm A] connect $feed
    set copy_net [odb::dbNet_create $block [$net getName]_copy]
    $copy_net setSigType CLOCK
    [$copy findITerm X] connect $copy_net
    foreach item $far {
      set iterm [lindex $item 3]
      $iterm disconnect
      $iterm connect $copy_net
    }
    lappend copies $copy
    foreach one [list $net $copy_net $feed] {
      if {[lsearch -exact $targets $one] < 0} {
        lappend targets $one
      }
    }
    puts [format "ECO clock routes: %s split, %d of %d loads to %s at (%.1f, %.1f)" [$net getName] [llength $far] \
      [llength $loads] [$copy getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# Guides by layer over the target nets, in um, counting only runs longer than two global routing cells: each pin
# also has guides of one cell on li1 to met2 for its via stack.
proc guide_lengths {nets} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set cell [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set lengths {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set length [expr {max([$box dx], [$box dy])}]
      if {$length > 2 * $cell} {
        dict incr lengths [[$guide getLayer] getName] [expr {$length / $dbu}]
      }
    }
  }
  return $lengths
}

# Every net that this round routes is a clock net, so the layer range of the whole session is met3 to met4. The
# flow's global_route_setup.tcl asks for met3 and met4 on clock nets alone (set_routing_layers -clock), which
# global routing here did not honour: with it, clock_trunk_east_0 was given its whole run on met1 and met2 again
# (run eco-28, guides only). Pins on li1 and met1 are reached from the met3 guides through their via stacks.
set_routing_layers -signal $min_layer-met4 -clock $min_layer-met4
if {$min_layer eq "met2"} {
  set_global_routing_layer_adjustment met2 0.8
}
remove_fillers
proc not_copy {inst} {
  return [expr {[lsearch -exact $::copies $inst] < 0}]
}
if {[llength $copies]} {
  source $::env(RASTERIZER_ROOT)/flow/placement_padding.tcl
  legalize_around not_copy
  check_placement -verbose
  global_connect
}
foreach net $targets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -verbose
set lengths [guide_lengths $targets]
puts "ECO clock routes: guides of the routed nets by layer (um): $lengths"
set low 0
foreach layer {met1 met2} {
  if {$layer ne $min_layer && [dict exists $lengths $layer]} {
    set low [expr {$low + [dict get $lengths $layer]}]
  }
}
set all [tcl::mathop::+ 0 {*}[dict values $lengths]]
if {[info exists ::env(ECO_GUIDES_ONLY)]} {
  write_db $::env(RESULTS_DIR)/6_0_eco_guides.odb
  exit
}
if {$all > 0 && $low > 0.1 * $all} {
  error [format "ECO clock routes: %.0f of %.0f um of guide below $min_layer, the layer range did not hold" $low $all]
}

source $::env(RASTERIZER_ROOT)/flow/sram_pin_corridors.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
source $::env(RASTERIZER_ROOT)/flow/detail_route_done.tcl
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
