# After the tree: branches, gates and aclk balanced to the latest arrival, then timing repair at both corners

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
    set output [clock_output $inst]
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

# The output of a clock buffer or inverter, or NULL
proc clock_output {inst} {
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm Y]
  }
  return $output
}

proc unit_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set next [clock_output [$iterm getInst]]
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

# A unit's arrival: the mean of its sinks, or the latest of them where it drives an SRAM clock pin. An SRAM's
# clk1 is reached through one buffer more than its clk0 (clock_gate_clones.tcl), and with the mean the branch
# of bank 2's SRAM gates was padded until its clk1 pins came 0.1 ns after every flop (3.367 ns at ss on
# route-s12c, with the flops up to 3.258); clk0 is padded up to it later as a unit of its own.
proc unit_mean {sinks} {
  set sum 0.0
  set latest 0.0
  set sram 0
  foreach iterm $sinks {
    set arrival [get_property [iterm_pin $iterm] arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    set latest [expr {max($latest, $arrival)}]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set sram 1
    }
  }
  return [expr {$sram ? $latest : $sum / [llength $sinks]}]
}

# Leaves: the sinks on each net below the gates, as units of their own
proc leaf_units {net units_name} {
  upvar $units_name units
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set next [clock_output [$iterm getInst]]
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

# Where a unit's pads go: in front of its sinks, or, for an SRAM clock pin, in front of the buffer that drives
# the pin's wire, beside that buffer. A pad in front of the pin itself stood at the macro's origin, and the
# leaves' pass of place-s12c's rerun made clk0 pins 0.5 ns later than any other pin that way (3.758 ns).
proc pad_inputs {head} {
  set sink [lindex $head 0]
  if {[llength $head] > 1 || ![[[$sink getInst] getMaster] isBlock]} {
    return $head
  }
  foreach iterm [[$sink getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL"} {
        return [list $input]
      }
    }
  }
  return $head
}

# Chains of clock buffers in front of each unit, in passes, up to the target
# Units within the window below the target are left as they are; the others are padded to the window's middle.
proc pad_units {units target {window 0.0}} {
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
      if {$mean >= $target - $window} {
        continue
      }
      set aim [expr {$target - $window / 2.0}]
      # With a window of a pad or so, the first pass rounds four fifths of the gap to the nearest pad: with floor
      # alone, no unit within one pad of the aim was padded in the leaves' single pass (place-s12c: 2.630 to
      # 3.263 ns, no pad added). The branches' narrow window keeps floor, so as not to pass the target.
      set first_round [expr {$window >= 0.2 ? 0.5 : 0.0}]
      set count [expr {int(floor(($aim - $mean) / $pad_delay * ($pass ? 1.0 : 0.8) + ($pass ? 0.25 : $first_round)))}]
      if {$count < 1} {
        continue
      }
      dict set padded_means $head $mean
      set inputs [pad_inputs $head]
      set location [[[lindex $inputs 0] getInst] getLocation]
      set load_cell [expr {[llength $inputs] > 1 ? $leaf_cell : $pad_cell}]
      for {set step 0} {$step < $count} {incr step} {
        set master [expr {$step == $count - 1 ? $load_cell : $pad_cell}]
        set buffer [odb::dbInst_create $block $master clock_pad_buffer_$::padded]
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clock_pad_$::padded]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[lindex $inputs 0] getNet]
        foreach iterm $inputs {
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
# The flow sources this file inside a procedure, so the count is global.
set ::padded 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The clk trunk before padding: arrival and slew at the output of each stage
foreach inst [$block getInsts] {
  if {![regexp {^clock_(root|middle_|spine_)} [$inst getName]]} {
    continue
  }
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"]
  puts [format "clk trunk %-28s output arrival %.3f/%.3f ns, slew %.3f ns, %d loads" [$inst getName] \
    [get_property $output arrival_max_rise] [get_property $output arrival_max_fall] [get_property $output slew_max] \
    [llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"]]]
}

# First the branches of clk, whose regions reach them through different numbers of stages
set units {}
foreach inst [$block getInsts] {
  if {[string match clock_branch_* [$inst getName]]} {
    dict set units [list [$inst findITerm A]] [unit_sinks [[clock_output $inst] getNet]]
  }
}
set target 0.0
dict for {head sinks} $units {
  set target [expr {max($target, [unit_mean $sinks])}]
}
pad_units $units $target 0.05

# Then every gate and ungated leaf of both clocks, to the arrival that 95% of them reach. Those within 0.2 ns of
# it are left, which keeps the count of padding buffers down; the latest few set the insertion delay anyway.
set units {}
foreach port {clk aclk} {
  balance_units [[$block findBTerm $port] getNet] units
}
set means [lsort -real [lmap sinks [dict values $units] {unit_mean $sinks}]]
set target [lindex $means [expr {int(0.95 * ([llength $means] - 1))}]]
pad_units $units $target 0.2

# Then the early leaves inside the branches
set units {}
foreach port {clk aclk} {
  leaf_units [[$block findBTerm $port] getNet] units
}
pad_units $units $target 0.3
global_connect
puts "Clock padding buffers: $::padded"

# Port budgets and propagated clocks from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# The gate copies share their original's enable, so those nets now reach up to 150 pins across the strip and
# are buffered here, ahead of setup and hold repair. Legalization of the new cells follows.
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
