# After the tree: taps merged with the builder's roots, branches balanced, then timing repair at both corners

# Taps merged with the builder's roots
# The builder starts each tap's tree with a buffer of its own right beside the tap, so the tap takes over that
# buffer's loads and the buffer is removed, which saves a stage.
set block [ord::get_db_block]
set tap_nets [lmap net [$block getNets] {if {![string match clock_tap_* [$net getName]]} continue; set net}]
foreach net $tap_nets {
  set loads [lmap iterm [$net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
  if {[llength $loads] != 1 || [[[$loads getInst] getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16"} {
    continue
  }
  set builder_root [$loads getInst]
  set below [[$builder_root findITerm X] getNet]
  foreach iterm [lmap iterm [$below getITerms] {if {![$iterm isInputSignal]} continue; set iterm}] {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $builder_root
  odb::dbNet_destroy $below
}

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
        set buffer [odb::dbInst_create $block $master clock_pad_buffer_$::padded]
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
