# clk trunk before the tree
# The root buffer stands at the middle of the strip, just above the SRAM row, and drives six feed buffers beside
# it. Each feed drives its own wire to one tap buffer, at the middles of the sixths of the core, and the tree
# builder then works below the taps only (CTS_ARGS -clk_nets), each tap taking the sinks nearest to it along the
# strip. One wire for each half with three taps on it gave 0.75 ns of slew at the far taps, and a binary trunk of
# the same reach put two more stages in front of them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {[$core xMin] + [$core dx] / 2}]
set taps_per_half 3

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
set root [trunk_buffer clock_trunk_root $middle $trunk_y $clk_net]

set taps {}
foreach side {-1 1} half {west east} {
  for {set index 0} {$index < $taps_per_half} {incr index} {
    set x [expr {$middle + $side * round(($index + 0.5) * [$core dx] / (2.0 * $taps_per_half))}]
    set feed [trunk_buffer clock_trunk_${half}_$index [expr {$middle + $side * round(20.0 * $dbu)}] $trunk_y $root]
    dict set taps [trunk_buffer clock_tap_${half}_$index $x $trunk_y $feed] $x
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
global_connect
puts "clk trunk at y = [expr {$trunk_y / double($dbu)}] um, taps: [lmap tap [dict keys $taps] {$tap getName}]"
