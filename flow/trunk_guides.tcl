# Before detailed routing: the clk trunk's nets on met3 and met4
# flow/global_route_setup.tcl asks global routing for met3 and met4 on clock nets, and global routing of the
# tree on its own keeps the trunk there, but the global-routing stage ends with the east spine head's run on
# met1: route-15 sent it up to the die's top edge on met3 and met4 and then 1,007 um along it on met1
# (route-13: 1,041 um; the east spine's nodes then saw 819 ps of slew). That stage's incremental routing after
# each legalization routes the nets of moved cells again, which is the likely step; it is not proven. So here,
# where only detailed routing follows, a trunk net (clock_root, clock_spine_*, clock_middle_*) whose guides run
# more than TRUNK_GUIDE_LOW_LIMIT um on met1 and met2 gets new guides: a met3 run along its driver's row of
# global-routing cells over the span of its pins, a met4 drop at each pin's column to the pin's row, and a via
# stack from li1 to met3 at each pin. Detailed routing reads the guides from the database.
# The flow sources this file inside a procedure, so the grid is global.
global grid_x grid_y dbu tech die
set trunk_guide_low_limit 100
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]

# Index of the global-routing cell that holds coordinate v on a grid given by its lines, and that cell's span
proc trunk_cell_index {lines v} {
  set index 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {[lindex $lines $i] <= $v} {
      set index $i
    }
  }
  return $index
}
proc trunk_cell_span {lines index last} {
  set low [lindex $lines $index]
  set high [expr {$index + 1 < [llength $lines] ? [lindex $lines [expr {$index + 1}]] : $last}]
  return [list $low $high]
}

# Long guide runs by layer, in um: runs of more than two cells, so a pin's via stack does not count
proc trunk_guide_runs {net} {
  set cell [expr {[lindex $::grid_x 1] - [lindex $::grid_x 0]}]
  set runs {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {max([$box dx], [$box dy])}]
    if {$length > 2 * $cell} {
      dict incr runs [[$guide getLayer] getName] [expr {$length / $::dbu}]
    }
  }
  return $runs
}

proc trunk_guide {net layer via cx0 cy0 cx1 cy1} {
  lassign [trunk_cell_span $::grid_x [expr {min($cx0, $cx1)}] [$::die xMax]] x0 -
  lassign [trunk_cell_span $::grid_x [expr {max($cx0, $cx1)}] [$::die xMax]] - x1
  lassign [trunk_cell_span $::grid_y [expr {min($cy0, $cy1)}] [$::die yMax]] y0 -
  lassign [trunk_cell_span $::grid_y [expr {max($cy0, $cy1)}] [$::die yMax]] - y1
  odb::dbGuide_create $net [$::tech findLayer $layer] [$::tech findLayer $via] [odb::new_Rect $x0 $y0 $x1 $y1] 0
}

set trunk_guides_rebuilt 0
foreach net [$block getNets] {
  if {![regexp {^clock_(root|spine_|middle_)} [$net getName]]} {
    continue
  }
  set runs [trunk_guide_runs $net]
  set low 0
  foreach layer {met1 met2} {
    if {[dict exists $runs $layer]} {
      incr low [dict get $runs $layer]
    }
  }
  if {$low <= $trunk_guide_low_limit} {
    continue
  }
  # Each pin's cells: every global-routing cell that its shapes touch
  set pins {}
  set driver_row ""
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set pin [list [trunk_cell_index $grid_x [$box xMin]] [trunk_cell_index $grid_y [$box yMin]] \
                  [trunk_cell_index $grid_x [$box xMax]] [trunk_cell_index $grid_y [$box yMax]]]
    lappend pins $pin
    if {[$iterm isOutputSignal]} {
      set driver_row [lindex $pin 1]
    }
  }
  if {$driver_row eq "" || [llength [$net getBTerms]]} {
    error "trunk guides: [$net getName] has no driving cell pin or has a port"
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set columns [lsort -integer [concat {*}[lmap pin $pins {list [lindex $pin 0] [lindex $pin 2]}]]]
  set first [lindex $columns 0]
  set last [lindex $columns end]
  if {$first < $last} {
    trunk_guide $net met3 met3 $first $driver_row $last $driver_row
  }
  foreach pin $pins {
    lassign $pin cx0 cy0 cx1 cy1
    trunk_guide $net li1 met1 $cx0 $cy0 $cx1 $cy1
    trunk_guide $net met1 met2 $cx0 $cy0 $cx1 $cy1
    trunk_guide $net met2 met3 $cx0 $cy0 $cx1 $cy1
    if {$cy0 <= $driver_row && $driver_row <= $cy1} {
      trunk_guide $net met3 met3 $cx0 $cy0 $cx1 $cy1
    } else {
      set near [expr {$cy0 > $driver_row ? $cy0 : $cy1}]
      trunk_guide $net met3 met4 $cx0 $cy0 $cx1 $cy1
      trunk_guide $net met4 met4 $cx0 $driver_row $cx0 $near
      trunk_guide $net met3 met4 $cx0 $driver_row $cx0 $driver_row
    }
  }
  incr trunk_guides_rebuilt
  puts "clk trunk guides [$net getName]: global routing's runs $runs; new runs [trunk_guide_runs $net]"
}
puts "clk trunk guides: $trunk_guides_rebuilt trunk nets given met3 and met4 guides"
