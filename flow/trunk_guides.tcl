# Before detailed routing: the clk trunk's nets on met3 and met4
# flow/global_route_setup.tcl asks global routing for met3 and met4 on clock nets, and global routing of the
# tree on its own keeps the trunk there, but the global-routing stage ends with the east spine head's run on
# met1: route-15 sent it up to the die's top edge on met3 and met4 and then 1,007 um along it on met1
# (route-13: 1,041 um; the east spine's nodes then saw 819 ps of slew). That stage's incremental routing after
# each legalization routes the nets of moved cells again, which is the likely step; it is not proven. So here,
# where only detailed routing follows, a trunk net (clock_root_*, clock_spine_*, clock_middle_*) whose guides run
# more than TRUNK_GUIDE_LOW_LIMIT um on met1 and met2 gets new guides along its driver's row on met3 and down to
# each pin on met4 (clock_net_guides). Detailed routing reads the guides from the database.
source $::env(RASTERIZER_ROOT)/flow/clock_guides.tcl
set trunk_guide_low_limit 100
set block [ord::get_db_block]

# Long guide runs by layer, in um: runs of more than two cells, so a pin's via stack does not count
proc trunk_guide_runs {net} {
  set block [$net getBlock]
  set grid_x [[$block getGCellGrid] getGridX]
  set cell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set dbu [$block getDbUnitsPerMicron]
  set runs {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {max([$box dx], [$box dy])}]
    if {$length > 2 * $cell} {
      dict incr runs [[$guide getLayer] getName] [expr {$length / $dbu}]
    }
  }
  return $runs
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
  if {[llength [$net getBTerms]]} {
    error "trunk guides: [$net getName] has a port"
  }
  clock_net_guides $net
  incr trunk_guides_rebuilt
  puts "clk trunk guides [$net getName]: global routing's runs $runs; new runs [trunk_guide_runs $net]"
}
puts "clk trunk guides: $trunk_guides_rebuilt trunk nets given met3 and met4 guides"
