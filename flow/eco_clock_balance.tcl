# ECO clock balance against sign-off's extracted parasitics
# The tree step pads the clk tree against placement parasitics, and extraction then spreads the register clock
# pins further (route-13: 2.587 to 3.551 ns at ss against 2.62 to 3.15 at the tree step). Each cell that drives
# register or SRAM clock pins of clk directly (a gate copy, a leaf, an SRAM pin buffer) is a unit. A unit whose
# earliest pin arrives more than ECO_CLOCK_WINDOW before the latest pin of clk gets a chain of clock buffers in
# front of its clock input, so that it ends within the window without its own latest pin passing the latest.
# The latest pin, and so the insertion delay, stays where it is. Nets over the slew limit are routed again.
# Whole branches come first: extraction moves a region of the strip as one (route-s12c: the branches of the two
# end regions 0.14 and 0.18 ns earlier than the tree step's estimate, those of the east middle region 0.08 ns
# later), and padding that region unit by unit padded 840 units in round 1 of eco-45, whose routing then ended
# with 4,772 violations. A pad in front of a branch moves its 200 to 400 pins at once.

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

# Clock nets over the clock-path slew limit are routed again on met3 and met4
# On route-16 the leaf that drives bank 2's second SRAM's clk1 run was routed with 969 um of met3, 825 of met4
# and 200 of met2 for a 664 um drop down the macro's side (629 ps at the pin buffer's input), and that SRAM
# pin came 0.43 ns after every other register clock pin. Such a net loses its wires here, and after the ECO's
# global routing it gets guides along its driver's row on met3 and straight down on met4
# (eco_clock_guides). The units behind it are left out of the balance, since the parasitics read for it are
# those of the detour; the next round balances them.
proc eco_clock_reroutes {block limit} {
  set ::eco_clock_rerouted {}
  set behind {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] || [$net getWire] eq "NULL"} {
      continue
    }
    set slow {}
    set slow_cells {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [string match *diode* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] > $limit} {
        lappend slow [format "%s %.0f ps" [get_full_name $pin] [expr {1000 * [get_property $pin slew_max]}]]
        lappend slow_cells [[$iterm getInst] getName]
      }
    }
    # Only a detoured net with one load is routed again: guides of more than 1.5 times its pins' half perimeter.
    # A branch's net reaches six clusters, so its guides are longer than that by shape, and the comb of met4
    # drops that its new guides give it took clock_branch_28 from 0.453 to 0.776 ns of slew and its pins 0.4 ns
    # later (round 1 of eco-46).
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
        incr loads
      }
    }
    if {$loads != 1} {
      continue
    }
    set box [$net getTermBBox]
    set span [expr {[$box dx] + [$box dy]}]
    set guided 0
    foreach guide [$net getGuides] {
      set area [$guide getBox]
      set guided [expr {$guided + max([$area dx], [$area dy])}]
    }
    if {[llength $slow] && $guided > 1.5 * $span} {
      lappend ::eco_clock_rerouted $net
      lappend behind {*}$slow_cells
      puts "ECO clock balance: [$net getName] routed again, over the limit at $slow"
    }
  }
  foreach net $::eco_clock_rerouted {
    odb::dbWire_destroy [$net getWire]
  }
  return $behind
}

# Guides for the rerouted clock nets, after global routing, on met3 along the driver's row and met4 down to
# each pin (clock_net_guides). Detailed routing reads the guides from the database.
source $::env(RASTERIZER_ROOT)/flow/clock_guides.tcl
proc eco_clock_guides {nets} {
  foreach net $nets {
    puts "ECO clock balance: [$net getName] given [clock_net_guides $net] guides on met3 and met4"
  }
}

# SRAM clock pins over ECO_SRAM_CLOCK_SLEW at ss get a clkbuf_8 beside the pin
# The clk0 pins are driven from a clkbuf_16 leaf at the macro's corner over about 375 um of the top edge, and
# on route-16 seven of the eight were over the 150 ps that the leaves must keep at typical (worst 259 ps,
# 417 ps at ss). The limit was 0.24 ns by route-16's ratio of the two, but on eco1 of eco-47 bank 0's first clk0
# had 229 ps at ss and 152 ps at typical, so the limit is 0.22 ns. The wire then ends on the buffer's input, as
# each clk1 run does.
proc eco_sram_clock_buffers {block limit} {
  source $::env(RASTERIZER_ROOT)/flow/macro_pin_location.tcl
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
  set added 0
  set slow {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name {clk0 clk1} {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set slew [get_property [get_pins [$inst getName]/$name] slew_max]
      if {$slew > $limit} {
        lappend slow [list $iterm $slew]
      }
    }
  }
  foreach item $slow {
    lassign $item iterm slew
    set buffer [eco_clock_buffer $block $iterm $master [beside_macro_pin $iterm $master] \
                  clock_eco_sram_buffer clock_eco_sram_net]
    puts [format "ECO clock balance: %s beside %s/%s (%.0f ps)" [$buffer getName] [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [expr {1000 * $slew}]]
    incr added
  }
  return $added
}

# The first free index for a new cell PREFIX_N and its net NET_PREFIX_N. The first round's cells keep their
# names, and the second round's first pad would have been named as one of them (dbInst_create returned NULL in
# a trial of the balance on eco1).
proc eco_free_index {block prefix net_prefix} {
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${net_prefix}_$index] ne "NULL"} {
    incr index
  }
  return $index
}

# A clock buffer in front of a clock input (a unit's pad, an SRAM clock pin's buffer), named PREFIX_N and its
# output net NET_PREFIX_N
proc eco_clock_buffer {block input master location prefix net_prefix} {
  set index [eco_free_index $block $prefix $net_prefix]
  set buffer [odb::dbInst_create $block $master ${prefix}_$index]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${net_prefix}_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$input getNet]
  $input disconnect
  $input connect $net
  [$buffer findITerm X] connect $net
  return $buffer
}

# Register and SRAM clock pins of clk below each branch of the tree, by branch driver
proc eco_branch_sinks {block} {
  set branches {}
  foreach inst [$block getInsts] {
    if {![string match clock_branch_*_driver [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    set units {}
    eco_clock_units [$output getNet] units
    set sinks [concat {*}[dict values $units]]
    if {[llength $sinks]} {
      dict set branches [$inst getName] $sinks
    }
  }
  return $branches
}

# A branch's arrival: the mean of its pins, or the latest where it drives SRAM clock pins, whose clk1 comes a
# stage after clk0 (as in the tree step's balance, flow/post_cts.tcl)
proc eco_branch_arrival {sinks} {
  set arrivals [lmap pin $sinks {get_property $pin arrival_max_rise}]
  foreach pin $sinks {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      return [tcl::mathfunc::max {*}$arrivals]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Pads in front of the branches whose arrival lies more than half a pad before the latest branch's, in two
# passes, never so many that a branch's latest pin would pass the latest register clock pin
proc eco_branch_balance {block reread} {
  set branches [eco_branch_sinks $block]
  set pad_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
  set pad_delay 0.20
  set margin 0.02
  set padded 0
  for {set pass 0} {$pass < 2} {incr pass} {
    # Every branch is timed before the first pad goes in: timed after it, a branch's latest pin read early, and in
    # round 1 of eco-46 the pads that followed made the latest pin 0.07 ns later (3.254 to 3.323 ns).
    set arrivals {}
    set highs {}
    set latest 0.0
    dict for {name sinks} $branches {
      dict set arrivals $name [eco_branch_arrival $sinks]
      dict set highs $name [lindex [eco_clock_spread $sinks] 1]
      set latest [expr {max($latest, [dict get $highs $name])}]
    }
    set target [tcl::mathfunc::max {*}[dict values $arrivals]]
    puts [format "ECO branch balance pass %d: %d branches from %.3f to %.3f ns at ss, latest pin %.3f" $pass \
      [dict size $branches] [tcl::mathfunc::min {*}[dict values $arrivals]] $target $latest]
    if {$pass > 0} {
      set gain 0.0
      dict for {name before} $padded_before {
        set gain [expr {$gain + [dict get $arrivals $name] - $before}]
      }
      set pad_delay [expr {max(0.05, $gain / $inserted)}]
      puts [format "ECO branch balance: %.3f ns a pad in pass 0" $pad_delay]
    }
    set inserted 0
    set padded_before {}
    dict for {name arrival} $arrivals {
      set high [dict get $highs $name]
      set count [expr {min(int(floor(($target - $arrival) / $pad_delay + 0.5)),
                           int(floor(($latest - $margin - $high) / $pad_delay)))}]
      if {$count < 1} {
        continue
      }
      dict set padded_before $name $arrival
      set driver [$block findInst $name]
      for {set step 0} {$step < $count} {incr step} {
        eco_clock_buffer $block [$driver findITerm A] $pad_master [$driver getLocation] clock_eco_pad clock_eco_pad_net
        incr padded
        incr inserted
      }
      puts [format "ECO branch balance: %d pads before %s (%.3f ns, latest pin %.3f)" $count $name $arrival $high]
    }
    if {!$inserted} {
      break
    }
    {*}$reread
  }
  puts "ECO branch balance: $padded pads"
  return $padded
}

# Pads in front of the early units, in passes; each pass re-times with the new nets estimated. At most
# ECO_CLOCK_PAD_LIMIT units are padded in a round, the earliest first: the branch balance above moves regions,
# and what is left for units is their spread inside a branch.
proc eco_clock_balance {block window reread} {
  set sram_limit [expr {[info exists ::env(ECO_SRAM_CLOCK_SLEW)] ? $::env(ECO_SRAM_CLOCK_SLEW) : 0.22}]
  if {[eco_sram_clock_buffers $block $sram_limit]} {
    {*}$reread
  }
  set behind [eco_clock_reroutes $block 0.45]
  set units {}
  eco_clock_units [[$block findBTerm clk] getNet] units
  foreach name $behind {
    if {[dict exists $units $name]} {
      puts "ECO clock balance: $name left out of this round's balance"
      dict unset units $name
    }
  }
  if {[eco_branch_balance $block $reread]} {
    set units {}
    eco_clock_units [[$block findBTerm clk] getNet] units
    foreach name $behind {
      dict unset units $name
    }
  }
  set unit_limit [expr {[info exists ::env(ECO_CLOCK_PAD_LIMIT)] ? $::env(ECO_CLOCK_PAD_LIMIT) : 150}]
  set pad_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
  set pad_delay 0.20
  set margin 0.02
  set padded 0
  set padded_units {}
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
    set early [lsort -real -index 1 [lmap {name spread} $spreads {list $name [lindex $spread 0]}]]
    set left 0
    foreach item $early {
      set name [lindex $item 0]
      lassign [dict get $spreads $name] low high
      if {$low >= $target} {
        continue
      }
      if {![dict exists $padded_units $name] && [dict size $padded_units] >= $unit_limit} {
        incr left
        continue
      }
      set room [expr {$latest - $margin - $high}]
      set need [expr {min($target + $margin - $low, $room)}]
      # Nearest whole number of pads, but never so many that the unit's latest pin would pass the latest
      set count [expr {min(int(floor($need / $pad_delay + 0.5)), int(floor(($room + $margin) / $pad_delay)))}]
      if {$count < 1} {
        continue
      }
      dict set padded_before $name $low
      dict set padded_units $name 1
      set driver [$block findInst $name]
      set input [eco_clock_input $driver]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        puts "ECO clock balance: $name ([[$driver getMaster] getName]) has no clock input to pad"
        continue
      }
      set location [$driver getLocation]
      for {set step 0} {$step < $count} {incr step} {
        eco_clock_buffer $block $input $pad_master $location clock_eco_pad clock_eco_pad_net
        incr padded
        incr inserted
      }
    }
    if {$left} {
      puts "ECO clock balance: $left units before the target left as they are (limit of $unit_limit units padded)"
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

# Useful skew for the setup misses that repair cannot reach (second round only)
# On eco-38 sign-off's worst setup paths (-0.686 ns, resolve's coverage adder; -0.25 ns, the crossbar's
# near-request registers) cross 2 to 3 mm of the strip and end on units whose clock arrives 0.2 to 0.5 ns
# before the latest register clock pin, and repair had left them at -0.37 ns in its own estimate. A unit whose
# registers capture a setup miss gets pads in front of its clock input, as many as its misses need, but never
# so many that its latest pin would pass the latest register clock pin (insertion delay and skew stay where the
# balance left them), that a path that its registers launch would fail setup, or that a path into them would
# fail hold at ff, where a pad is counted at half its ss delay (about twice the ff delay). Units that drive SRAM
# clock pins are left as they are. The pads are made by the resizer, which estimates their nets; the extraction
# is not read again, since it would give the nets that the far-load buffers changed their old wires back (76
# slew pins over in run eco-39), and pads made in the database alone leave repair without an estimate for
# their nets (EST-0104, eco-39).
proc eco_pin_slack {pins property} {
  set worst 1e9
  foreach pin $pins {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

# A unit's data inputs (its registers' and its gate's) and its registers' outputs
proc eco_unit_pins {driver sinks} {
  set capture {}
  set launch {}
  set clock [[[eco_clock_input $driver] getMTerm] getName]
  foreach iterm [$driver getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $name ne $clock && [$iterm getNet] ne "NULL"} {
      lappend capture [get_pins [$driver getName]/$name]
    }
  }
  foreach sink $sinks {
    set cell [get_cells -of_objects $sink]
    foreach pin [get_pins -of_objects $cell] {
      if {[get_full_name $pin] eq [get_full_name $sink]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend capture $pin
      } else {
        lappend launch $pin
      }
    }
  }
  return [list $capture $launch]
}

proc eco_useful_skew {block} {
  set units {}
  eco_clock_units [[$block findBTerm clk] getNet] units
  set pad_delay 0.20
  set margin 0.02
  set hold_margin 0.03
  set padded 0
  for {set pass 0} {$pass < 2} {incr pass} {
    set latest 0.0
    dict for {name sinks} $units {
      set latest [expr {max($latest, [lindex [eco_clock_spread $sinks] 1])}]
    }
    set inserted 0
    dict for {name sinks} $units {
      set driver [$block findInst $name]
      set sram 0
      foreach pin $sinks {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
          set sram 1
        }
      }
      if {$sram} {
        continue
      }
      lassign [eco_unit_pins $driver $sinks] capture launch
      set setup [eco_pin_slack $capture slack_max]
      if {$setup >= 0.0} {
        continue
      }
      set high [lindex [eco_clock_spread $sinks] 1]
      set hold [eco_pin_slack $capture slack_min]
      set out [eco_pin_slack $launch slack_max]
      set count [expr {min(int(ceil((-$setup + $margin) / $pad_delay)), int(floor(($latest - $high) / $pad_delay)),
                           int(floor(($out - $margin) / $pad_delay)), int(floor(($hold - $hold_margin) / (0.5 * $pad_delay))))}]
      if {$count < 1} {
        continue
      }
      set clock_pin [get_pins $name/[[[eco_clock_input $driver] getMTerm] getName]]
      puts [format "ECO useful skew: %d pads before %s (setup %.3f, launch %.3f, hold %.3f, latest pin %.3f of %.3f ns)" \
        $count $name $setup $out $hold $high $latest]
      for {set step 0} {$step < $count} {incr step} {
        lassign [$driver getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        # The resizer appends a number of its own to the names given.
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -net [get_nets -of_objects $clock_pin] \
          -load_pins $clock_pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name clock_eco_skew_$padded -net_name clock_eco_skew_net_$padded
        [[sta::sta_to_db_pin $clock_pin] getNet] setSigType CLOCK
        incr padded
        incr inserted
      }
    }
    if {!$inserted} {
      break
    }
  }
  puts "ECO useful skew: $padded pads"
  return $padded
}
