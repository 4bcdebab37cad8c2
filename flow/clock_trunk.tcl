# clk trunk before the tree
# The root buffer stands at the middle of the strip, just above the SRAM row, and drives one feed buffer for
# each tap beside it. Each feed reaches its tap, at the middle of its share of the core, through repeaters
# spaced evenly along the way, so that no trunk wire is longer than 750 um. The tree builder then works below the taps only (CTS_ARGS -clk_nets), each tap
# taking the sinks nearest to it along the strip. A single wire to each far tap drove 478 fF with 0.72 ns of
# slew at the slow corner (run route-4b).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {[$core xMin] + [$core dx] / 2}]
set taps_per_half $::env(CLOCK_TAPS_PER_HALF)
# A clkbuf_16 driving 750 um of trunk wire gives about 0.25 ns of slew at the slow corner, inside the 0.3 ns limit.
set longest_segment [expr {round(750.0 * $dbu)}]

set macro_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
set trunk_y [expr {$macro_top + round(40.0 * $dbu)}]

proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] ${name}_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  return $output
}

set clk_net [[$block findBTerm clk] getNet]
set sinks [lmap iterm [$clk_net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
# The port drives only a buffer beside the pin, which drives the wire down to the root. Driven from the port
# alone, that wire had 0.48 ns of slew at the root at the slow corner (run cts-9).
set pin_x [[[$block findBTerm clk] getBBox] xMin]
set port_net [trunk_buffer clock_trunk_port $pin_x [expr {[$core yMax] - round(10.0 * $dbu)}] $clk_net]
set root [trunk_buffer clock_trunk_root $middle $trunk_y $port_net]

set taps {}
set chains {}
foreach side {-1 1} half {west east} {
  for {set index 0} {$index < $taps_per_half} {incr index} {
    set start [expr {$middle + $side * round(20.0 * $dbu)}]
    set x [expr {$middle + $side * round(($index + 0.5) * [$core dx] / (2.0 * $taps_per_half))}]
    set net [trunk_buffer clock_trunk_${half}_$index $start $trunk_y $root]
    set chain [list $net]
    set repeaters [expr {(abs($x - $start) + $longest_segment - 1) / $longest_segment - 1}]
    for {set step 1} {$step <= $repeaters} {incr step} {
      set repeater_x [expr {$start + round(($x - $start) * $step / double($repeaters + 1))}]
      set net [trunk_buffer clock_trunk_${half}_${index}_$step $repeater_x $trunk_y $net]
      lappend chain $net
    }
    set tap [trunk_buffer clock_tap_${half}_$index $x $trunk_y $net]
    dict set taps $tap $x
    dict set chains $tap [lappend chain $tap]
  }
}

# Sinks to the nearest tap along the strip
foreach sink $sinks {
  set x [lindex [$sink getAvgXY] 1]
  set nearest ""
  dict for {tap tap_x} $taps {
    if {$nearest eq "" || abs($x - $tap_x) < $distance} {
      set nearest $tap
      set distance [expr {abs($x - $tap_x)}]
    }
  }
  $sink disconnect
  $sink connect $nearest
}

# A tap that no sink is nearest to goes, with its feed and repeaters, and leaves the tree builder's list of nets:
# one tap over bank 3 had no sink and its buffer drove nothing on the routed layout (run route-8e).
dict for {tap tap_x} $taps {
  if {[llength [$tap getITerms]] > 1} {
    continue
  }
  set name [$tap getName]
  foreach net [lreverse [dict get $chains $tap]] {
    set driver [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $driver
  }
  dict unset taps $tap
  set ::env(CTS_ARGS) [regsub "\\m$name\\M " $::env(CTS_ARGS) ""]
  puts "clk trunk: $name has no sink and is removed"
}
global_connect
puts "clk trunk at y = [expr {$trunk_y / double($dbu)}] um, taps: [lmap tap [dict keys $taps] {$tap getName}]"
