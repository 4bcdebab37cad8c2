# Worst setup and hold path groups by unit and register (make path-groups)

proc fail {message} {
  puts "PATH GROUPS FAIL: $message"
  exit 1
}

# Views of each corner
if {"slow" ni $::env(CORNERS) || "fast" ni $::env(CORNERS)} {
  fail "the corners are $::env(CORNERS), without slow and fast"
}
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach liberty $::env([string toupper $corner]_LIB_FILES) {
    if {![file readable $liberty] || [catch {read_liberty -corner $corner $liberty} message]} {
      fail "cannot read the $corner Liberty $liberty"
    }
  }
}

set odb $::env(PATH_ODB)
if {![file readable $odb]} {
  fail "cannot read $odb"
}
read_db $odb
puts "Path groups of $odb"
set block [ord::get_db_block]
set sdc $::env(PATH_SDC)
if {![file readable $sdc] || [catch {read_sdc $sdc} message]} {
  fail "cannot read the constraints $sdc"
}
# Parasitics from the global routes
# A database from global routing carries its routes. Guides read from a file give no parasitics in this OpenROAD
# (GRT-0008), so a database without routes is estimated from placement.
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
# A routed database has its clock tree, and the flow's own SDC leaves the clocks ideal.
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set_propagated_clock [all_clocks]
  set parasitics "global routing"
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# A point's unit is the top-level instance that holds it, and its register is the rest of the name without bit
# indices, the synthesis cell suffix or the number of a clock gate copy. A macro point keeps its pin.
proc path_point {pin} {
  global block
  if {[$pin is_top_level_port]} {
    regsub -all {\[[0-9]+\]} [get_full_name $pin] {} port
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
    return [list port $port [expr {([$box xMin] + [$box xMax]) / 2000.0}]]
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set name [get_full_name [$pin instance]]
  if {![regexp {^((?:[^/\\]|\\.)*)/(.*)$} $name -> unit register]} {
    set unit other
    regsub {[0-9]+$} $name {} register
  }
  regsub -all {\[[0-9]+\]} $register {} register
  regsub {\$.*$} $register {} register
  regsub -all {_clone[0-9]+} $register {} register
  if {[[$inst getMaster] isBlock]} {
    regsub -all {\[[0-9]+\]} [get_name [$pin port]] {} pin_name
    append register /$pin_name
  }
  set box [$inst getBBox]
  return [list $unit $register [expr {([$box xMin] + [$box xMax]) / 2000.0}]]
}

proc report_groups {title min_max scene count} {
  # Worst path of each endpoint
  # An endpoint can head a path in more than one path group (a clock and a max delay), so only its worst counts.
  set worst {}
  foreach path_end [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count 1000000 \
                        -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
      dict set worst $endpoint [list $slack $path_end]
    }
  }
  if {![dict size $worst]} {
    fail "no $min_max path at the $scene corner"
  }

  # Groups by start and end, worst first
  set slacks {}
  set endpoints {}
  foreach {endpoint entry} $worst {
    lassign $entry slack path_end
    lassign [path_point [get_property $path_end startpoint]] start_unit start_register start_x
    lassign [path_point [get_property $path_end endpoint]] end_unit end_register end_x
    set group [list $start_unit $start_register $end_unit $end_register]
    dict incr endpoints $group
    if {![dict exists $slacks $group] || $slack < [lindex [dict get $slacks $group] 0]} {
      dict set slacks $group [list $slack $start_x $end_x]
    }
  }
  set ranked [lsort -real -stride 2 -index {1 0} $slacks]

  puts "\n$title at the $scene corner, parasitics from $::parasitics:\
        [dict size $worst] endpoints in [dict size $endpoints] groups"
  puts [format "%9s %5s  %-27s %-34s %7s  %-27s %-34s %7s" slack ends "start unit" "start register" "x um" \
            "end unit" "end register" "x um"]
  foreach {group worst_path} [lrange $ranked 0 [expr {2 * $count - 1}]] {
    lassign $group start_unit start_register end_unit end_register
    lassign $worst_path slack start_x end_x
    puts [format "%9.3f %5d  %-27s %-34s %7.1f  %-27s %-34s %7.1f" $slack [dict get $endpoints $group] \
              $start_unit $start_register $start_x $end_unit $end_register $end_x]
  }
}

report_groups "Setup path groups" max slow 10
report_groups "Hold path groups" min fast 5
puts "\nSlack is in ns and x in um, at the centre of the worst path's start and end cells. Each endpoint is counted\
      once, in the group of its worst path."
