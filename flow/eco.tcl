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
foreach corner {slow fast} spef {ss_100C_1v60 ff_n40C_1v95} {
  set file $::env(ECO_SPEF_DIR)/$spef.spef
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  read_spef -corner $corner $file
}
sta::set_path_divider /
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

# Global routing again for every net, so that buffering during repair can follow each net's routes; the
# routed database holds no global routes, and repair stopped on the first net it buffered (RSZ-0074, run eco-1).
remove_fillers
global_route
global_route -start_incremental
# One class at a time: setup at ss, hold at ff, then slew and capacitance
# Repair can stop on a net whose global route gives no tree (RSZ-0074 on a crossbar register's output, runs
# eco-1 to eco-3, with and without a fresh global routing, and without buffering); what is left is then
# repaired by removing buffers, sizing and pin swaps only.
if {[catch {repair_timing -setup -setup_margin 0.02 -repair_tns 100 -verbose} message]} {
  puts "ECO: setup repair stopped ($message), going on with sizing and pin swaps"
  repair_timing -setup -setup_margin 0.02 -repair_tns 100 -sequence "unbuffer,sizeup,swap" -verbose
}
class_figures "after setup repair"
repair_timing -hold -hold_margin 0.03 -verbose
class_figures "after hold repair"
repair_design -verbose
class_figures "after slew and capacitance repair"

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
check_placement -verbose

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
puts "ECO: [dict size $touched] nets to route again"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
repair_antennas -iterations 5 -ratio_margin 30
source $::env(RASTERIZER_ROOT)/flow/sram_pin_corridors.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# Rerouted long nets can break the antenna rule again, so repair and route again while any remain.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  incr rounds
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
