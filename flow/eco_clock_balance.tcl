# ECO clock balance against sign-off's extracted parasitics
# The tree step pads the clk tree against placement parasitics, and extraction then spreads the register clock
# pins further (route-13: 2.587 to 3.551 ns at ss against 2.62 to 3.15 at the tree step). Each cell that drives
# register or SRAM clock pins of clk directly (a gate copy, a leaf, an SRAM pin buffer) is a unit. A unit whose
# earliest pin arrives more than ECO_CLOCK_WINDOW before the latest pin of clk gets a chain of clock buffers in
# front of its clock input, so that it ends within the window without its own latest pin passing the latest.
# The latest pin, and so the insertion delay, stays where it is.

# Register and SRAM clock pins of clk, by the cell that drives them
proc eco_clock_units {net units_name} {
  upvar $units_name units
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$master isBlock]} {
      lappend sinks $pin
    } elseif {[regexp {__s?dlclkp_} [$master getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        eco_clock_units $gated units
      }
    } elseif {[get_property $pin is_register_clock]} {
      lappend sinks $pin
    } else {
      set output [$inst findITerm X]
      if {$output eq "NULL"} {
        set output [$inst findITerm Y]
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        eco_clock_units [$output getNet] units
      }
    }
  }
  if {[llength $sinks] && $driver ne ""} {
    dict set units [$driver getName] $sinks
  }
}

proc eco_clock_spread {sinks} {
  set arrivals [lmap pin $sinks {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# The clock input of a unit's driver: a gate's CLK, or a buffer's A
proc eco_clock_input {inst} {
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} {
    set input [$inst findITerm A]
  }
  return $input
}

# Pads in front of the early units, in passes; each pass re-times with the new nets estimated
proc eco_clock_balance {block window reread} {
  set units {}
  eco_clock_units [[$block findBTerm clk] getNet] units
  set pad_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
  set pad_delay 0.20
  set margin 0.02
  set padded 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set spreads {}
    dict for {name sinks} $units {
      dict set spreads $name [eco_clock_spread $sinks]
    }
    set earliest [tcl::mathfunc::min {*}[lmap spread [dict values $spreads] {lindex $spread 0}]]
    set latest [tcl::mathfunc::max {*}[lmap spread [dict values $spreads] {lindex $spread 1}]]
    set target [expr {$latest - $window}]
    puts [format "ECO clock balance pass %d: %d units, register clock pins %.3f to %.3f ns at ss, target %.3f" \
      $pass [dict size $units] $earliest $latest $target]
    if {$pass > 0} {
      set gain 0.0
      dict for {name before} $padded_before {
        set gain [expr {$gain + [lindex [dict get $spreads $name] 0] - $before}]
      }
      set pad_delay [expr {max(0.05, $gain / $inserted)}]
      puts [format "ECO clock balance: %.3f ns a pad in pass %d" $pad_delay [expr {$pass - 1}]]
    }
    set inserted 0
    set padded_before {}
    dict for {name spread} $spreads {
      lassign $spread low high
      if {$low >= $target} {
        continue
      }
      set room [expr {$latest - $margin - $high}]
      set need [expr {min($target + $margin - $low, $room)}]
      set count [expr {int(floor($need / $pad_delay * ($pass ? 1.0 : 0.8) + ($pass ? 0.25 : 0.0)))}]
      if {$count < 1} {
        continue
      }
      dict set padded_before $name $low
      set driver [$block findInst $name]
      set input [eco_clock_input $driver]
      set location [$driver getLocation]
      for {set step 0} {$step < $count} {incr step} {
        set pad [odb::dbInst_create $block $pad_master clock_eco_pad_$padded]
        $pad setLocation {*}$location
        $pad setPlacementStatus PLACED
        set net [odb::dbNet_create $block clock_eco_pad_$padded]
        $net setSigType CLOCK
        [$pad findITerm A] connect [$input getNet]
        $input disconnect
        $input connect $net
        [$pad findITerm X] connect $net
        incr padded
        incr inserted
      }
    }
    if {!$inserted} {
      break
    }
    {*}$reread
  }
  set spreads [lmap sinks [dict values $units] {eco_clock_spread $sinks}]
  puts [format "ECO clock balance: %d pads, register clock pins %.3f to %.3f ns at ss" $padded \
    [tcl::mathfunc::min {*}[lmap spread $spreads {lindex $spread 0}]] \
    [tcl::mathfunc::max {*}[lmap spread $spreads {lindex $spread 1}]]]
  return $padded
}
