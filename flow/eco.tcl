# ECO on the routed design: setup and hold repair against sign-off's extracted parasitics, then incremental
# legalization and routing of what changed. Run by mk/flow.mk's eco target inside the flow's environment.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
# The sign-off export names the tree's nets with plain slashes and divides its SPEF with "|", so the escaped
# names are made plain while the parasitics are read, and given back before the database is written.
set block [ord::get_db_block]
set renamed {}
foreach one [concat [$block getInsts] [$block getNets]] {
  set name [$one getName]
  if {[regsub -all {\\/} $name / plain]} {
    $one rename $plain
    lappend renamed $one $name
  }
}
proc read_signoff_parasitics {} {
  foreach corner {slow fast} spef {ss_100C_1v60 ff_n40C_1v95} {
    set file $::env(ECO_SPEF_DIR)/$spef.spef
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    read_spef -corner $corner $file
  }
  sta::set_path_divider /
}
read_signoff_parasitics
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(RASTERIZER_ROOT)/flow/placement_padding.tcl

proc class_figures {stage} {
  puts [format "ECO %s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance pins over" $stage \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}
class_figures before

# Cells as they stand
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair estimates each net that it changes from placement, and every other net keeps sign-off's parasitics.
# On a routed design repair_timing takes detailed routing as the source and rebuilds a changed net from its
# global route: it stopped on a crossbar net whose global route reached 1 of its 5 pins (RSZ-0074, runs eco-1
# to eco-5) and crashed with no global routes (eco-6, eco-7). Repair therefore runs as on a placed design, with
# no global routing open, since incremental routing during repair stopped it (GRT-0703, eco-10).
remove_fillers
estimate_parasitics -placement
read_signoff_parasitics
class_figures "before, with placement estimates for changed nets"
rename design_is_routed routed_design_check
proc design_is_routed {args} {
  return 0
}

# One class at a time: setup at ss, hold at ff, then slew and capacitance
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -verbose
class_figures "after setup repair"
repair_timing -hold -hold_margin 0.03 -verbose
class_figures "after hold repair"
repair_design -verbose
class_figures "after slew and capacitance repair"
rename design_is_routed ""
rename routed_design_check design_is_routed

# Only new and resized cells move in legalization.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
# The conb_1 padding can fail beside locked neighbours (2 crossing tree cells in run eco-8); the cells stay legal
# and sign-off's drc judges npc.2 where it matters.
if {[catch {check_placement -verbose} message]} {
  puts "ECO: placement check: $message"
  set_placement_padding -global -left 0 -right 0
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
  source $::env(RASTERIZER_ROOT)/flow/placement_padding.tcl
}

# Wires of every net on a new, resized or moved cell are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

# Nets of the base's last router violations are routed again too (shorts at one corner of bank 1 on route-8e).
proc report_nets {file} {
  set nets {}
  if {[file exists $file]} {
    foreach line [split [exec cat $file] "\n"] {
      if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source $sources {
          if {[regexp {^net:(.+)$} $source -> name]} {
            lappend nets $name
          }
        }
      }
    }
  }
  return [lsort -unique $nets]
}
foreach name [report_nets $::env(ECO_ROUTE_DRC)] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}

proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "ECO: [dict size $touched] nets to route again"
destroy_wires [dict values $touched]
write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb

# Global routes give the touched nets their guides, and the other nets keep their wires. Where the kept wires
# leave a touched pin's global routing cell no room (3 cells at capacity 0 in run eco-12), the wires of the most
# local nets whose pins span it come off as well and everything is routed globally again, since detailed routing refuses
# congested guides (DRT-0352).
proc report_boxes {file} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach line [split [exec cat $file] "\n"] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    }
  }
  return $boxes
}

proc wires_through {box limit} {
  lassign $box x1 y1 x2 y2
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    set bbox [$net getTermBBox]
    if {[$bbox xMax] < $x1 || [$bbox xMin] > $x2 || [$bbox yMax] < $y1 || [$bbox yMin] > $y2} {
      continue
    }
    lappend found [list [expr {double([$bbox dx]) * [$bbox dy]}] $net]
  }
  return [lmap item [lrange [lsort -real -index 0 $found] 0 [expr {$limit - 1}]] {lindex $item 1}]
}

set congestion $::env(REPORTS_DIR)/eco_congestion.rpt
for {set round 1} {1} {incr round} {
  file delete -force $congestion
  if {![catch {global_route -congestion_report_file $congestion -verbose} message]} {
    break
  }
  if {$round == 4 || ![file exists $congestion]} {
    error "ECO: global routing still congested after $round rounds ($message), see $congestion"
  }
  set crowded {}
  foreach box [report_boxes $congestion] {
    lappend crowded {*}[wires_through $box [expr {10 * $round}]]
  }
  set crowded [lsort -unique $crowded]
  puts "ECO: congested global routing, [llength $crowded] routed nets there are routed again"
  destroy_wires $crowded
}
repair_antennas -iterations 5 -ratio_margin 30
source $::env(RASTERIZER_ROOT)/flow/sram_pin_corridors.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# Rerouted long nets can break the antenna rule again, so repair and route again while the count falls.
set violations [check_antennas]
for {set round 1} {$violations && $round <= 3} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  set left [check_antennas]
  if {$left >= $violations} {
    break
  }
  set violations $left
}
source $::env(RASTERIZER_ROOT)/flow/detail_route_done.tcl
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

foreach {one name} $renamed {
  $one rename $name
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
