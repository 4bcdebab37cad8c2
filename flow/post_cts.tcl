# After the tree: SRAM pins onto the register tree, branches balanced, then timing repair at both corners

# Nets below a clock net that drive sinks rather than only tree buffers
proc clock_leaf_nets {net} {
  set leaves {}
  set drives_sink 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set output [[$iterm getInst] findITerm X]
    if {$output eq "NULL"} {
      set drives_sink 1
    } elseif {[$output getNet] ne "NULL"} {
      lappend leaves {*}[clock_leaf_nets [$output getNet]]
    }
  }
  if {$drives_sink} {
    lappend leaves $net
  }
  return $leaves
}

proc net_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  return {}
}

# SRAM clock pins onto the register tree
# Each pin gets a leaf buffer of its own beside it, fed from the net that feeds the nearest leaf of its gated net,
# so that it sits at the flops' depth without a long wire on their leaf.
set sram_leaf 0
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set best ""
  foreach leaf [clock_leaf_nets $root] {
    lassign [net_driver_xy $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf_driver [[$best getFirstOutput] getInst]
  if {[$leaf_driver findITerm A] eq "NULL"} {
    $iterm connect $best
    continue
  }
  set feed [[$leaf_driver findITerm A] getNet]

  # Just outside the macro's edge nearest the pin
  set box [[$iterm getInst] getBBox]
  set margin 5000
  set sides [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  switch [lsearch $sides [tcl::mathfunc::min {*}$sides]] {
    0 { set x [expr {[$box xMin] - $margin - [[$leaf_driver getMaster] getWidth]}] }
    1 { set x [expr {[$box xMax] + $margin}] }
    2 { set y [expr {[$box yMin] - $margin - [[$leaf_driver getMaster] getHeight]}] }
    3 { set y [expr {[$box yMax] + $margin}] }
  }
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] sram_clock_leaf_$sram_leaf]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_leaf_$sram_leaf]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  $iterm connect $net
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  incr sram_leaf
  puts [format "%s fed from %s beside the leaf %s" $pin_name [$feed getName] [$best getName]]
}
global_connect

# Balance by padding
# The tree builder balances the gated branches against each other and against the ungated flops only coarsely.
# Every clock gate, and the ungated flops of every leaf, are therefore units whose mean arrival is brought up to
# the latest unit's by a chain of clock buffers in front of them, and then the early leaves inside the branches
# the same way. Both clocks share that target, so aclk is matched to clk too. The first pass pads four fifths
# of each gap, and later passes fill the rest at the delay per buffer that the previous pass gave.
proc balance_units {net units_name} {
  upvar $units_name units
  set ungated {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set gated [$inst findITerm GCLK]
    set output [$inst findITerm X]
    if {$gated ne "NULL"} {
      if {[$gated getNet] ne "NULL"} {
        dict set units [list $iterm] [unit_sinks [$gated getNet]]
      }
    } elseif {$output ne "NULL"} {
      if {[$output getNet] ne "NULL"} {
        balance_units [$output getNet] units
      }
    } else {
      lappend ungated $iterm
    }
  }
  if {[llength $ungated]} {
    dict set units $ungated $ungated
  }
}

proc unit_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set next [[$iterm getInst] findITerm X]
    if {$next eq "NULL"} {
      set next [[$iterm getInst] findITerm GCLK]
    }
    if {$next eq "NULL"} {
      lappend sinks $iterm
    } elseif {[$next getNet] ne "NULL"} {
      lappend sinks {*}[unit_sinks [$next getNet]]
    }
  }
  return $sinks
}

proc iterm_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc unit_mean {sinks} {
  set sum 0.0
  foreach iterm $sinks {
    set sum [expr {$sum + [get_property [iterm_pin $iterm] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $sinks]}]
}

# Leaves: the sinks on each net below the gates, as units of their own
proc leaf_units {net units_name} {
  upvar $units_name units
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set next [[$iterm getInst] findITerm X]
    if {$next eq "NULL"} {
      set next [[$iterm getInst] findITerm GCLK]
    }
    if {$next eq "NULL"} {
      lappend sinks $iterm
    } elseif {[$next getNet] ne "NULL"} {
      leaf_units [$next getNet] units
    }
  }
  if {[llength $sinks]} {
    dict set units $sinks $sinks
  }
}

# Chains of clock buffers in front of each unit, in passes, up to the target
proc pad_units {units target} {
  set block [ord::get_db_block]
  set pad_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
  # The buffer that drives a leaf's flops keeps the tree's leaf size, to hold the clock-pin slew.
  set leaf_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set pad_delay 0.25
  for {set pass 0} {$pass < 5} {incr pass} {
    estimate_parasitics -placement
    set means {}
    dict for {head sinks} $units {
      dict set means $head [unit_mean $sinks]
    }
    puts [format "Balance pass %d: %d units, means from %.3f to %.3f ns, target %.3f" $pass [dict size $units] \
      [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $target]
    if {$pass > 0} {
      set gain 0.0
      dict for {head before} $padded_means {
        set gain [expr {$gain + [dict get $means $head] - $before}]
      }
      set pad_delay [expr {max(0.05, $gain / $inserted)}]
    }
    set inserted 0
    set padded_means {}
    dict for {head mean} $means {
      set count [expr {int(floor(($target - $mean) / $pad_delay * ($pass ? 1.0 : 0.8) + ($pass ? 0.25 : 0.0)))}]
      if {$count < 1} {
        continue
      }
      dict set padded_means $head $mean
      set location [[[lindex $head 0] getInst] getLocation]
      set load_cell [expr {[llength $head] > 1 ? $leaf_cell : $pad_cell}]
      for {set step 0} {$step < $count} {incr step} {
        set master [expr {$step == $count - 1 ? $load_cell : $pad_cell}]
        set buffer [odb::dbInst_create $block $master clock_pad_$::padded]
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clock_pad_$::padded]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[lindex $head 0] getNet]
        foreach iterm $head {
          $iterm disconnect
          $iterm connect $net
        }
        [$buffer findITerm X] connect $net
        incr ::padded
        incr inserted
      }
    }
    if {!$inserted} {
      break
    }
  }
}

set block [ord::get_db_block]
set units {}
foreach port {clk aclk} {
  balance_units [[$block findBTerm $port] getNet] units
}
# The flow sources this file inside a procedure, so the count is global.
set ::padded 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target 0.0
dict for {head sinks} $units {
  set target [expr {max($target, [unit_mean $sinks])}]
}
pad_units $units $target

# Then the early leaves inside the branches
# Leaves within 0.15 ns of the target are left as they are, which keeps the buffer count down.
set units {}
foreach port {clk aclk} {
  leaf_units [[$block findBTerm $port] getNet] units
}
pad_units $units [expr {$target - 0.15}]
global_connect
puts "Clock padding buffers: $::padded"

# Port budgets and propagated clocks from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# Setup and hold repair, then legalization of the new cells
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
