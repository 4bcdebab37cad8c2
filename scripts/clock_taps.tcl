# Diagnostic, not a check: register clock arrival by branch, and the trunk from the clk port to each branch with
# the arrival and slew at every trunk cell and the routed length of each trunk and branch net by layer.
# Sourced by scripts/check_clocks.tcl when CLOCK_TAP_REPORT is set, after the arrivals (make clock-taps).

set block [ord::get_db_block]

# The branch above a register: the first clock_branch_* buffer up the tree
proc tap_above {inst} {
  while {1} {
    set input ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set input $net
        break
      }
    }
    if {$input eq ""} {
      return "none"
    }
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "port"
    }
    if {[string match clock_branch_* [$driver getName]]} {
      return [$driver getName]
    }
    set inst $driver
  }
}

puts "Register clock arrival by branch, $corner corner, $mode mode (ns)"
puts [format "%-20s %6s %8s %8s %8s" branch count min mean max]
set by_tap {}
dict for {kind pins} $sinks(clk) {
  if {$kind eq "gate"} {
    continue
  }
  foreach pin $pins {
    dict lappend by_tap [tap_above [sta::sta_to_db_inst [get_cells -of_objects $pin]]] [get_property $pin arrival_max_rise]
  }
}
set rows {}
dict for {tap times} $by_tap {
  lappend rows [list $tap [llength $times] [tcl::mathfunc::min {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}
foreach row [lsort -real -index 3 $rows] {
  puts [format "%-20s %6d %8.3f %8.3f %8.3f" {*}$row]
}

# Routed length of a net by layer, in um
proc layer_lengths {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return "unrouted"
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {![$shape isVia]} {
        dict incr lengths [[$shape getTechLayer] getName] [expr {[$shape getLength] / $dbu}]
      }
    }
  }
  return [join [lmap {layer length} [lsort -stride 2 -index 0 $lengths] {format "%s %.0f" $layer $length}] ", "]
}

# The trunk, from the port down to the branches
proc trunk_walk {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![regexp {^clock_(root|spine_|middle_|branch_|pad_buffer)} $name]} {
      continue
    }
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      set output [$inst findITerm Y]
    }
    set output [$output getNet]
    lassign [$inst getLocation] x y
    puts [format "%s%-30s at (%5.0f, %5.0f) input arrival %.3f slew %.3f; output net %s: %s" [string repeat "  " $depth] $name \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [get_property $pin arrival_max_rise] [get_property $pin slew_max] \
      [$output getName] [layer_lengths $output]]
    if {![string match clock_branch_* $name]} {
      trunk_walk $output [expr {$depth + 1}]
    }
  }
}
puts "Trunk of clk: input arrival and slew (ns) at each trunk cell and branch, and the routed length of its output net by layer (um)"
trunk_walk [[$block findBTerm clk] getNet] 0
