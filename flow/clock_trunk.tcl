# clk tree above the gate copies: root, spines, branches and clusters
# The port drives a root for each half beside the pin. Each root drives its half's middle inverter pairs and
# spine heads, all at the middle of the strip on the spine's height. Each head, a clkinv_16, drives its own met3
# run of 1,250 um to one second inverter of its half; there is one for each group of up to twelve branches of
# the inner or the end region. An inverter takes a longer run than a clkbuf_16 within the 0.45 ns slew limit and
# passes it faster, and two inverters on every path keep the branches in phase with the root. Each branch is a
# clkbuf_16 on the spine that drives up to six clusters, and each cluster a clkbuf_16 that drives up to 16 gate
# copies or leaves within 250 um. The stage budget is in the specification's Clocking section.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {[$core xMin] + [$core dx] / 2}]
set clkbuf [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set clkinv [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set middle_clkinv [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_8]

# Median cuts along the longer side until each group is small and close enough
proc clock_groups {sinks limit reach} {
  set xs [lmap sink $sinks {lindex [$sink getAvgXY] 1}]
  set ys [lmap sink $sinks {lindex [$sink getAvgXY] 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $limit && $dx + $dy <= $reach)} {
    return [list $sinks]
  }
  set keys [expr {$dx >= $dy ? $xs : $ys}]
  set order [lsort -integer -indices $keys]
  set groups [expr {max(2, int(ceil([llength $sinks] / double($limit))))}]
  set cut [expr {int(ceil($groups / 2.0)) * [llength $sinks] / $groups}]
  set first [lmap i [lrange $order 0 [expr {$cut - 1}]] {lindex $sinks $i}]
  set second [lmap i [lrange $order $cut end] {lindex $sinks $i}]
  return [concat [clock_groups $first $limit $reach] [clock_groups $second $limit $reach]]
}

proc centre_of {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    lassign [lrange [$sink getAvgXY] 1 2] sx sy
    set x [expr {$x + $sx}]
    set y [expr {$y + $sy}]
  }
  return [list [expr {round($x / [llength $sinks])}] [expr {round($y / [llength $sinks])}]]
}

# A clock cell at (x, y) whose output drives a new net with the given loads; returns its input pin. The cell's
# name differs from its net's: with the two the same, the timer read only part of the sign-off SPEF on 394 of
# these nets (route-13).
proc clock_driver {master name x y loads} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block $master ${name}_driver]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set output [expr {[$cell findITerm X] ne "NULL" ? [$cell findITerm X] : [$cell findITerm Y]}]
  $output connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return [$cell findITerm A]
}

set clk_net [[$block findBTerm clk] getNet]
set sinks [lmap iterm [$clk_net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]

# Leaves for the flops on clk without a gate, like a gate copy
set flops [lmap sink $sinks {if {[[$sink getInst] findITerm GCLK] ne "NULL"} continue; set sink}]
set gated [lmap sink $sinks {if {[[$sink getInst] findITerm GCLK] eq "NULL"} continue; set sink}]

# The SRAMs' gates reach their pins through a buffer of their own, and a second one beside clk1, two stages more
# than the flops, so they get branches of their own instead of clusters (run cts-16: behind clusters the SRAM clock
# pins were latest, 0.17 ns after any flop).
proc drives_sram {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
    set output [[$iterm getInst] findITerm X]
    if {$depth < 2 && $output ne "NULL" && [$output getNet] ne "NULL" && [drives_sram [$output getNet] [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}
proc gate_net {sink} {
  return [[[$sink getInst] findITerm GCLK] getNet]
}
set region_clusters_sram {}
set sram_gates [lmap sink $gated {if {![drives_sram [gate_net $sink]]} continue; set sink}]
set gated [lmap sink $gated {if {[drives_sram [gate_net $sink]]} continue; set sink}]
set index 0
foreach group [clock_groups $flops 16 [expr {round(80.0 * $dbu)}]] {
  lassign [centre_of $group] x y
  lappend gated [clock_driver $clkbuf clock_leaf_$index $x $y $group]
  incr index
}
set leaves $index

# Clusters of up to 16 gate copies or leaves within 250 um
set clusters {}
set index 0
foreach group [clock_groups $gated 16 [expr {round(250.0 * $dbu)}]] {
  lassign [centre_of $group] x y
  lappend clusters [clock_driver $clkbuf clock_cluster_$index $x $y $group]
  incr index
}

# The spines run at the middle height of the clusters above the macro row
set macro_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
set band_ys [lsort -integer [lmap cluster $clusters {
  set y [lindex [$cluster getAvgXY] 2]
  if {$y < $macro_top} continue
  set y
}]]
set spine_y [lindex $band_ys [expr {[llength $band_ys] / 2}]]

# Regions by distance from the middle
set middle_reach [expr {round(600.0 * $dbu)}]
set inner_reach [expr {round(1700.0 * $dbu)}]
set run [expr {round(1250.0 * $dbu)}]
set region_clusters {}
foreach cluster $clusters {
  set offset [expr {[lindex [$cluster getAvgXY] 1] - $middle}]
  set half [expr {$offset < 0 ? "west" : "east"}]
  if {abs($offset) <= $middle_reach} {
    dict lappend region_clusters middle $cluster
  } elseif {abs($offset) <= $inner_reach} {
    dict lappend region_clusters ${half}_inner $cluster
  } else {
    dict lappend region_clusters ${half}_end $cluster
  }
}

# The SRAM gates of each bank, two by two, on a branch of their own, which drives only their short wires from the
# spine down to the macros' top corners
foreach group [expr {[llength $sram_gates] ? [clock_groups $sram_gates 2 [expr {round(300.0 * $dbu)}]] : {}}] {
  lappend region_clusters_sram $group
}

# Branches of up to six clusters within 500 um, each on its spine above its clusters. The 500 um count only the
# clusters, not the drop from the spine: clock_branch_28 of route-s13a dropped 650 um to six clusters (781 um half
# perimeter with its driver) and gave two pins 0.453 ns of slew at ss on extracted parasitics, 0.401 ns estimated
# at placement. A group whose half perimeter with its driver is over 750 um is therefore cut in two.
proc branch_groups {members spine_y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set groups {}
  foreach group [clock_groups $members 6 [expr {round(500.0 * $dbu)}]] {
    set xs [lmap sink $group {lindex [$sink getAvgXY] 1}]
    set ys [concat $spine_y [lmap sink $group {lindex [$sink getAvgXY] 2}]]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $group] > 1 && $span > 750.0 * $dbu} {
      lappend groups {*}[clock_groups $group [expr {int(ceil([llength $group] / 2.0))}] $span]
    } else {
      lappend groups $group
    }
  }
  return $groups
}
set region_branches {}
set branches 0
dict for {region members} $region_clusters {
  foreach group [branch_groups $members $spine_y] {
    set x [lindex [centre_of $group] 0]
    dict lappend region_branches $region [clock_driver $clkbuf clock_branch_$branches $x $spine_y $group]
    incr branches
  }
}
foreach group $region_clusters_sram {
  set x [lindex [centre_of $group] 0]
  set offset [expr {$x - $middle}]
  set half [expr {$offset < 0 ? "west" : "east"}]
  set region [expr {abs($offset) <= $middle_reach ? "middle" : (abs($offset) <= $inner_reach ? "${half}_inner" : "${half}_end")}]
  dict lappend region_branches $region [clock_driver $clkbuf clock_branch_$branches $x $spine_y $group]
  incr branches
}

# Up to twelve branches on one inverter, neighbours along the spine together
proc node_groups {branches} {
  set order [lsort -integer -indices [lmap branch $branches {lindex [$branch getAvgXY] 1}]]
  set count [expr {int(ceil([llength $branches] / 12.0))}]
  set groups {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * [llength $branches] / $count}]
    set last [expr {($index + 1) * [llength $branches] / $count - 1}]
    lappend groups [lmap i [lrange $order $first $last] {lindex $branches $i}]
  }
  return $groups
}

# The middle pairs: a clkinv_8 at the middle of the strip and a clkinv_16 beside the middle of its branches. A
# clkinv_4 there drove the east node 360 um away at 439 ps of slew at ss and made the east middle region the
# latest of the tree (route-s12c), which every other branch was then padded up to; the clkinv_8 still keeps the
# root's load down.
set step [expr {round(15.0 * $dbu)}]
set root_loads {west {} east {}}
set nodes 0
if {[dict exists $region_branches middle]} {
  foreach group [node_groups [dict get $region_branches middle]] {
    set x [lindex [centre_of $group] 0]
    set node [clock_driver $clkinv clock_middle_node_$nodes $x [expr {$spine_y + $step}] $group]
    set half [expr {$x < $middle ? "west" : "east"}]
    set head_x [expr {$middle + ($x < $middle ? -2 : 2) * $step}]
    dict lappend root_loads $half [clock_driver $middle_clkinv clock_middle_head_$nodes $head_x \
      [expr {$spine_y + $step}] [list $node]]
    incr nodes
  }
}

# Spines: heads at the middle and their nodes at the end of the run, 20 um off the row of branches, so that the run
# does not share its met3 tracks with the branches' pins (route-13: the west run took 498 um of met4 in detours)
set run_y [expr {$spine_y + round(20.0 * $dbu)}]
foreach half {west east} side {-1 1} {
  set node_x [expr {$middle + $side * $run}]
  set side_nodes {}
  foreach part {inner end} {
    if {![dict exists $region_branches ${half}_$part]} {
      continue
    }
    foreach group [node_groups [dict get $region_branches ${half}_$part]] {
      lappend side_nodes [clock_driver $clkinv clock_spine_${half}_node_$nodes $node_x $run_y $group]
      set node_x [expr {$node_x + $side * $step}]
      incr nodes
    }
  }
  # A head for each node, each with its own run: one clkinv_16 on the west run's three nodes drove 0.281 pF of
  # met3 and 0.108 pF of node pins and gave 422 ps at its output and 452 to 454 ps at the nodes at ss (eco-44).
  # The run's wire is most of the load, so the nodes' own pins are all that a copy takes off it.
  set head_x [expr {$middle + $side * $step}]
  set heads 0
  foreach node $side_nodes {
    set name clock_spine_${half}_head[expr {$heads ? "_$heads" : ""}]
    dict lappend root_loads $half [clock_driver $clkinv $name $head_x $run_y [list $node]]
    set head_x [expr {$head_x + $side * $step}]
    incr heads
  }
}

# A root for each half beside the pin
# With a head for each node, one root would drive six heads (0.35 pF, about 0.5 ns of slew at ss).
set pin_box [[$block findBTerm clk] getBBox]
set root_y [expr {[$core yMax] - round(10.0 * $dbu)}]
foreach half {west east} side {-1 1} {
  if {![llength [dict get $root_loads $half]]} {
    continue
  }
  set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 + $side * $step}]
  set root [clock_driver $clkbuf clock_root_$half $root_x $root_y [dict get $root_loads $half]]
  $root connect $clk_net
}
global_connect
puts [format "clk tree: %d leaves, %d clusters, %d branches, spines at y = %.1f um" $leaves [llength $clusters] \
  $branches [expr {$spine_y / double($dbu)}]]
