# ECO, second round: loads that the routed wiring leaves over the slew limit and that repair_design does not
# reach. Sourced by flow/eco.tcl when ECO_ROUND is 2.
#
# Sign-off of the first round (run signoff-4) found 277 pins over 1 ns at ss. Their causes, read from its
# max_slew report and the database:
# - Tie cells far from their one load: conb_1 outputs that hold SRAM write masks and enables reach the macro
#   pin over 400 to 600 um of wire (net1840, net32), and several of those nets break the antenna rule too.
# - Nets that a tie cell holds constant through logic: a clkinv_1 behind a conb_1 drives 26 xor inputs in edge
#   setup's y crossing tree (u_edge_setup/u_y_crossings/_0439_, 4.55 ns). The timer gives such pins a slew and
#   sign-off counts them, but repair_design did not change them (eco-19's log: 35 slew violations found, one
#   instance resized).
# - Long nets whose driver repair_design had already made a buf_8 to buf_16: the routed wire is slower than
#   the Steiner estimate that repair judges by, so repair sees no violation (net33062: a buf_16 driving a
#   crossbar request flop 1,020 um away through 35 antenna diodes, 1.49 ns).
# The first kind gets a tie cell beside the load; the other two get a buffer halfway between the driver and
# the loads over the limit, which drives the loads nearer to it than to the driver, or beside a driver that is
# over the limit at its own output, taking all its loads. SRAM inputs over the limit
# (address and write-mask pins up to 1.95 ns) are left on their nets, for the antenna rule's sake.

# A tie cell's load that lies farther than max_um from it gets a tie cell of its own beside it: the cell
# itself moves where that load is its only one, a new conb_1 is made for it otherwise. Legalization then puts
# the cells on the nearest free site. The flow put the net's antenna diodes as near the gate as it could, so
# each diode goes with the load nearest to it. Removing them instead (run eco-23) left the SRAM inputs in the
# 80 um gaps between banks, whose nearest rows lie 140 um away, with no credit on met4.
proc eco_tie_far_loads {block max_um} {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
  set moved 0
  set added 0
  set diodes 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master || [string match *eco_tie_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set far {}
    set near 0
    set held {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        incr near
        continue
      }
      foreach load [$net getITerms] {
        set other [$load getInst]
        if {[$other getId] == [$inst getId]} {
          continue
        }
        if {[[$other getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
          dict lappend held [$net getName] $other
          continue
        }
        lassign [$load getAvgXY] ok x y
        if {$ok && abs($x - $cx) + abs($y - $cy) > $max_um * $dbu} {
          lappend far [list $load [[$iterm getMTerm] getName] $net $x $y]
        } else {
          incr near
        }
      }
    }
    set new_nets {}
    foreach item $far {
      lassign $item load output net x y
      if {!$near && [llength $far] == 1} {
        set tie $inst
        dict set ::eco_unlocked [$inst getName] 1
        incr moved
      } else {
        incr added
        set tie [odb::dbInst_create $block $master eco_tie_$added]
        set new_net [odb::dbNet_create $block eco_tie_net_$added]
        $load disconnect
        $load connect $new_net
        [$tie findITerm $output] connect $new_net
        lappend new_nets [list $new_net [$net getName] $x $y]
      }
      $tie setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
      $tie setPlacementStatus PLACED
    }
    # Each diode joins the new net of the far load nearest to it, unless the tie cell's own place is nearer.
    foreach {name list} $held {
      foreach diode $list {
        set dbox [$diode getBBox]
        set dx [expr {([$dbox xMin] + [$dbox xMax]) / 2}]
        set dy [expr {([$dbox yMin] + [$dbox yMax]) / 2}]
        set best ""
        set best_distance [expr {abs($dx - $cx) + abs($dy - $cy)}]
        foreach item $new_nets {
          lassign $item new_net old_name x y
          if {$old_name eq $name && abs($dx - $x) + abs($dy - $y) < $best_distance} {
            set best $new_net
            set best_distance [expr {abs($dx - $x) + abs($dy - $y)}]
          }
        }
        if {$best ne ""} {
          set diode_pin [$diode findITerm DIODE]
          $diode_pin disconnect
          $diode_pin connect $best
          incr diodes
        }
      }
    }
  }
  puts "ECO: tie cells beside their far loads, $moved moved and $added added; $diodes antenna diodes follow a new tie's load"
}

# Pins over their slew limit, as the timer reports them with sign-off's parasitics
proc eco_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      dict set pins $name 1
    }
  }
  return [dict keys $pins]
}

proc eco_pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return {}
  }
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    return {}
  }
  return [list $x $y]
}

# A buffer halfway between the driver and the centroid of the loads over the limit (at the centroid where
# that lies within 40 um of the driver), driving every load nearer to it than to the driver.
proc eco_far_load_buffers {block} {
  set dbu [$block getDbUnitsPerMicron]
  set by_net {}
  foreach name [eco_slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $name
  }
  set added 0
  set skipped {}
  dict for {net_name violators} $by_net {
    set net [get_nets $net_name]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]]} {
      lappend skipped $net_name
      continue
    }
    set driver {}
    set loads {}
    set clocked 0
    foreach pin [get_pins -of_objects $net] {
      set iterm [sta::sta_to_db_pin $pin]
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
        set clocked 1
      }
      if {[$iterm isOutputSignal]} {
        set driver $pin
      } else {
        lappend loads $pin
      }
    }
    if {$clocked || $driver eq "" || ![llength $loads] ||
        [get_property [get_cells -of_objects $driver] ref_name] eq "sky130_fd_sc_hd__conb_1"} {
      lappend skipped $net_name
      continue
    }
    # SRAM inputs and the antenna diodes beside them stay on the driver's net. A buffer put them on a new net
    # whose run down the 80 um gap between banks the router laid on met4, and 15 of them broke the antenna rule
    # there (run eco-24).
    set sram 0
    foreach pin $loads {
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        set sram 1
      }
    }
    if {$sram} {
      set others {}
      foreach pin $loads {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] &&
            [get_property [get_cells -of_objects $pin] ref_name] ne "sky130_fd_sc_hd__diode_2"} {
          lappend others $pin
        }
      }
      set loads $others
    }
    set far {}
    foreach pin $loads {
      if {[get_full_name $pin] in $violators} {
        lappend far $pin
      }
    }
    if {![llength $far]} {
      lappend skipped $net_name
      continue
    }
    # A driver over the limit at its own output is too weak for its loads, wherever they lie: the buffer then
    # stands beside it and takes every load. When only the far half moved, the clkinv_1 in edge setup's y
    # crossing tree kept 14 of its 26 xor inputs at 1.68 ns (run eco-25); with the buffer at the loads'
    # centroid, the weak gates of the crossing tree drove the wire to it at up to 1.66 ns (eco-26).
    set overloaded [expr {[get_full_name $driver] in $violators}]
    if {$overloaded} {
      set far $loads
    }
    lassign [eco_pin_xy $driver] dx dy
    set sx 0
    set sy 0
    foreach pin $far {
      lassign [eco_pin_xy $pin] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $far]}]
    set cy [expr {$sy / [llength $far]}]
    if {$overloaded} {
      set px $dx
      set py $dy
    } elseif {abs($cx - $dx) + abs($cy - $dy) < 40 * $dbu} {
      set px $cx
      set py $cy
    } else {
      set px [expr {($dx + $cx) / 2}]
      set py [expr {($dy + $cy) / 2}]
    }
    set moved {}
    foreach pin $loads {
      lassign [eco_pin_xy $pin] x y
      if {$overloaded || abs($x - $px) + abs($y - $py) < abs($x - $dx) + abs($y - $dy)} {
        lappend moved $pin
      }
    }
    if {![llength $moved]} {
      set moved $far
    }
    # A buf_8 halfway along a buf_16's long run added 1.22 ns to the reset's path to cov_valid, which then
    # missed its recovery check by 0.034 ns (eco-38, signoff-8): the buffer is at least as strong as the driver.
    set strong [regexp {__(clk)?buf_1[26]$} [get_property [get_cells -of_objects $driver] ref_name]]
    set cell [expr {[llength $moved] > 16 || $strong ? "sky130_fd_sc_hd__buf_16" : "sky130_fd_sc_hd__buf_8"}]
    incr added
    insert_buffer -buffer_cell $cell -net $net -load_pins $moved \
      -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] \
      -buffer_name eco_far_$added -net_name eco_far_net_$added
  }
  puts "ECO: [dict size $by_net] nets over the slew limit, $added far-load buffers, [llength $skipped] left to repair: $skipped"
}

# Antenna diodes beside the gates that the first round's layout leaves over the ratio (its check_antennas
# report). Most of them are standard-cell inputs on a met2 or met3 piece that joins the driver only through a
# higher layer, so the rule allows them no more than a side-area ratio of 400; one diode_2 (0.4347 um2 of
# diffusion) raises that to 2,774, and each further one by 174 (met2 to met4: 400 per um2 above 0.0225 um2).
# The count is what the reported ratio needs with 15% margin, since the net is routed again; a gate that would
# need more than max_diodes is left to the record. SRAM inputs get none: the check credits them no diffusion
# on met4 (the required ratio stays at 400 however many diodes the net carries).
proc eco_antenna_diodes {block report max_diodes} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set diffusion 0.4347
  set needs {}
  set pin ""
  set cell ""
  set net ""
  set value 0
  foreach line [split [exec cat $report] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
    } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin cell]} {
    } elseif {[regexp {^\s+(Partial|Cumulative) area ratio:\s+([-0-9.]+)} $line -> kind value]} {
    } elseif {[regexp {^\s+Required ratio:\s+([-0-9.]+)\s+\(Side area\)\s+\(VIOLATED\)} $line -> required]} {
      if {[string match sky130_fd_sc_hd__* $cell]} {
        set target [expr {1.15 * $value}]
        if {$required <= 400.01} {
          set extra [expr {0.0225 + max(0.0, $target - 2609.0) / 400.0}]
        } else {
          set extra [expr {($target - $required) / 400.0}]
        }
        set count [expr {int(ceil($extra / $diffusion))}]
        if {![dict exists $needs $pin] || [lindex [dict get $needs $pin] 1] < $count} {
          dict set needs $pin [list $net $count]
        }
      }
    }
  }
  set added 0
  set left {}
  dict for {pin item} $needs {
    lassign $item net_name count
    set db_net [$block findNet $net_name]
    if {$db_net eq "NULL"} {
      set db_net [$block findNet [string map {\\/ /} $net_name]]
    }
    set inst [$block findInst [string map {\\/ /} [file dirname $pin]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [file dirname $pin]]
    }
    if {$db_net eq "NULL" || $inst eq "NULL" || $count > $max_diodes || [$db_net getSigType] ne "SIGNAL"} {
      lappend left [list $pin $count]
      continue
    }
    set iterm [$inst findITerm [file tail $pin]]
    lassign [$iterm getAvgXY] ok x y
    for {set i 0} {$i < $count} {incr i} {
      incr added
      set diode [odb::dbInst_create $block $master eco_diode_$added]
      [$diode findITerm DIODE] connect $db_net
      set box [$diode getBBox]
      $diode setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
      $diode setPlacementStatus PLACED
    }
  }
  puts "ECO: [dict size $needs] standard-cell gates over the antenna ratio, $added diodes beside [expr {[dict size $needs] - [llength $left]}] of them; left: $left"
}
