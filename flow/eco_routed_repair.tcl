# Antenna and slew repairs judged on an ECO's own routing, for the base ECO and Revision B alike

# Antennas by the ratio
# On metal the kit's required side-area ratio grows by 400 per um2 of diffusion: the first diode_2 (0.4347 um2)
# on a gate's metal piece raises it from 400 to 2,773.88 and each further one by 173.88. A net over the ratio
# asks for the diodes that its worst excess needs and one more, since the diodes' own wires come with the next
# routing. The result maps each net of a check_antennas report that breaks the rule to that count, the
# instances of all its pins there and those of its pins over the ratio.
proc antenna_excess {report} {
  set gates {}
  set violating {}
  set over {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
      continue
    } elseif {[regexp {^\s+Pin:\s+(\S+)/\S+\s} $line -> inst_name]} {
      dict lappend gates $net_name $inst_name
    } elseif {[regexp {area ratio:\s+([0-9.]+)} $line -> ratio]} {
      continue
    } elseif {[regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line -> required]} {
      if {$required <= 400.0} {
        set missing [expr {max(0, int(ceil(($ratio - 2773.88) / 173.88))) + 2}]
      } else {
        set missing [expr {int(ceil(($ratio - $required) / 173.88)) + 1}]
      }
      if {![dict exists $violating $net_name] || [dict get $violating $net_name] < $missing} {
        dict set violating $net_name $missing
      }
      dict lappend over $net_name $inst_name
    }
  }
  close $file
  set excess {}
  dict for {net_name missing} $violating {
    dict set excess $net_name [list $missing [lsort -unique [dict get $gates $net_name]] \
                                 [lsort -unique [dict get $over $net_name]]]
  }
  return $excess
}

# A diode_2 on the gate's net at the gate's origin. Legalization then puts it on the nearest free site.
proc antenna_diode {block gate net name} {
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2] $name]
  $diode setLocation {*}[$gate getLocation]
  $diode setPlacementStatus PLACED
  [$diode findITerm DIODE] connect $net
  return $diode
}

# Slew from the routed extraction
# Pins over the slew limit, each with its worst slew, in the order of the timer's report. The limit is set by
# the caller, and pins judged against another limit (the SRAM's Liberty) are left out.
proc slew_violators {limit} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set report [utl::redirectStringEnd]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin pin_limit slew]
        && $pin_limit == $limit && ![dict exists $pins $pin]} {
      dict set pins $pin $slew
    }
  }
  return $pins
}

proc strongest {master} {
  set stem [regsub {_[0-9]+$} $master {}]
  set best $master
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {[regexp "^[string map {. \\.} $stem]_(\[0-9\]+)\$" $name -> drive]
          && $drive > [regsub {.*_} $best {}]} {
        set best $name
      }
    }
  }
  return $best
}

# The repair for a slow pin, given its net's driver: a buf_8 beside a register, which keeps its size because a
# new size would reroute its clock pin, and the strongest size of its kind for any other driver. A clock cell,
# or a driver at its strongest size already, gets none. The repair is returned as a finding line.
proc slew_repair {pin slew driver clock_cells} {
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[dict exists $clock_cells [$inst getName]] || [regexp {__(clkbuf|clkinv|clkdlybuf|s?dlclkp)} $master]} {
    puts "Slew: $pin at $slew ns, its driver [$inst getName] is a clock cell"
  } elseif {[[$inst getMaster] isSequential]} {
    return "buffer [list [[$driver getNet] getName]] sky130_fd_sc_hd__buf_8"
  } elseif {[strongest $master] ne $master} {
    return "size [list [$inst getName]] [strongest $master]"
  } else {
    puts "Slew: $pin at $slew ns, its driver [$inst getName] already $master"
  }
  return ""
}

# A buffer beside the net's driver takes every load and port of the net onto its own output net.
proc buffer_beside_driver {block net master name output_name} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block $output_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $buffer setLocation {*}[[$iterm getInst] getLocation]
    } else {
      $iterm disconnect
      $iterm connect $output
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm connect $output
  }
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  return $output
}
