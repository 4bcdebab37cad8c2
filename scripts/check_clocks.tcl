# Clock arrival, skew and slew at every sink of a built tree, for one corner and one mode.
# openroad -exit scripts/check_clocks.tcl, with CHECK_ODB, CHECK_CORNER (slow, fast or typical) and CHECK_SDC set;
# the last line is CLOCKS PASS when every limit is met, CLOCKS OPEN with the keys of the misses when each of them
# stands in signoff/pending, and CLOCKS FAIL otherwise.

set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set mode [file rootname [file tail $sdc]]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.6}]
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 3.5}]
set gap_limit [expr {[info exists ::env(CLOCK_GAP_LIMIT)] ? $::env(CLOCK_GAP_LIMIT) : 0.6}]

# Open items, by the project's own keys
source [file join [file dirname [info script]] pending_keys.tcl]

# Views of the corner
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set corner_libs {slow ss_100C_1v60 fast ff_n40C_1v95 typical tt_025C_1v80}
if {![dict exists $corner_libs $corner]} {
  puts "CLOCKS FAIL: no corner named $corner"
  exit 1
}
suppress_message STA 1212
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $corner_libs $corner].lib
# The SRAM has only a typical view, so its clock pins' loads are the same at every corner.
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Parasitics, then the mode's constraints with the tree built
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
# A routed database is read with the sign-off run's extracted parasitics, which are named by the corner's Liberty
# (CHECK_SPEF_DIR/ss_100C_1v60.spef for the slow corner).
set spef_dir [expr {[info exists ::env(CHECK_SPEF_DIR)] ? $::env(CHECK_SPEF_DIR) : ""}]
if {$spef_dir ne ""} {
  set spef $spef_dir/[dict get $corner_libs $corner].spef
  if {![file readable $spef]} {
    puts "CLOCKS FAIL: no parasitics at $spef"
    exit 1
  }

  # The sign-off export turns the slashes that the tree builder escaped into plain ones, and its SPEF then
  # divides with "|". The same names are made here, in memory, or the tree's nets would go unannotated.
  set named [concat [$block getInsts] [$block getNets]]
  if {[lsearch -regexp [lmap one $named {$one getName}] {[^\\]/}] >= 0} {
    foreach one $named {
      if {[regsub -all {\\/} [$one getName] / plain]} {
        $one rename $plain
      }
    }
  }
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $sdc

# Tree walk from each clock's port
# A cell with one input and one output is a tree buffer or inverter, a kit clock gate is a sink that passes the
# clock on, and any other clock pin is a sink.
proc walk {net clock} {
  global sinks tree_pins tree_nets other_loads
  lappend tree_nets($clock) $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      puts "CLOCKS FAIL: the timer has no pin [$inst getName]/[[$iterm getMTerm] getName]"
      exit 1
    }
    if {[$iterm isOutputSignal]} {
      lappend tree_pins($clock) $pin
      continue
    }
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        lappend inputs $mterm
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        lappend outputs $mterm
      }
    }
    if {[$master isBlock]} {
      dict lappend sinks($clock) sram $pin
    } elseif {[regexp {__s?dlclkp_} [$master getName]]} {
      dict lappend sinks($clock) gate $pin
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        walk $gated $clock
      }
    } elseif {[llength $inputs] == 1 && [llength $outputs] == 1} {
      lappend tree_pins($clock) $pin
      set next [[$inst getITerm [lindex $outputs 0]] getNet]
      if {$next ne "NULL"} {
        walk $next $clock
      }
    } elseif {[get_property $pin is_register_clock]} {
      dict lappend sinks($clock) flop $pin
    } else {
      lappend other_loads($clock) $pin
    }
  }
}

set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {![llength $sources]} {
    continue
  }
  lappend clocks $name
  set sinks($name) {}
  set tree_pins($name) {}
  set tree_nets($name) {}
  set other_loads($name) {}
  foreach port $sources {
    walk [[$block findBTerm [get_name $port]] getNet] $name
  }
}

# Every net of the trees annotated, where parasitics were read
if {$spef_dir ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated {}
  foreach line [lrange [split [sta::redirect_string_end] "\n"] 1 end] {
    if {[regexp {^\s+(\S+)$} $line -> driver]} {
      dict set unannotated $driver 1
    }
  }
  set bare {}
  foreach name $clocks {
    foreach net $tree_nets($name) {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }
      set drivers {}
      foreach port [$net getBTerms] {
        lappend drivers [$port getName]
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
      }
      foreach driver $drivers {
        if {[dict exists $unannotated $driver]} {
          lappend bare [$net getName]
        }
      }
    }
  }
  if {[llength $bare]} {
    puts "CLOCKS FAIL: [llength $bare] clock nets lack parasitics, wholly or in part, in [file tail $spef], first [lindex $bare 0]"
    exit 1
  }
  puts "Parasitics from $spef on every clock net"
}

# Tree nets that drive nothing
set idle {}
foreach name $clocks {
  foreach net $tree_nets($name) {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      lappend idle [$net getName]
    }
  }
}
check clock_tree [expr {[llength $idle] == 0}] "[llength $idle] clock tree nets drive nothing [lrange $idle 0 2]"

# Register and SRAM clock pins that no tree reaches
set reached {}
foreach name $clocks {
  dict for {kind pins} $sinks($name) {
    foreach pin $pins {
      dict set reached [get_full_name $pin] 1
    }
  }
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $reached [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}

# Arrival of the rising edge at every sink, late, with the SDC's derates
# Skew, insertion delay and mean latency are taken over register and SRAM clock pins. A clock gate's own clock
# pin arrives ahead of its flops by its branch's latency, so gates are listed but left out.
puts "Clock arrival, $corner corner, $mode mode, from [file tail $::env(CHECK_ODB)]"
puts [format "%-6s %-5s %6s %8s %8s %8s %8s" clock sinks count "min ns" "mean ns" "max ns" "spread"]
foreach name $clocks {
  set register_times {}
  set latest ""
  set earliest ""
  dict for {kind pins} $sinks($name) {
    set times {}
    foreach pin $pins {
      set time [get_property $pin arrival_max_rise]
      lappend times $time
      if {$kind eq "gate"} {
        continue
      }
      lappend register_times $time
      if {$latest eq "" || $time > $latest} {
        set latest $time
        set latest_pin [get_full_name $pin]
      }
      if {$earliest eq "" || $time < $earliest} {
        set earliest $time
        set earliest_pin [get_full_name $pin]
      }
    }
    set kind_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "%-6s %-5s %6d %8.3f %8.3f %8.3f %8.3f" $name $kind [llength $pins] $low $kind_mean $high \
      [expr {$high - $low}]]
  }
  if {![llength $register_times]} {
    check clock_sinks 0 "$name reaches no register or SRAM clock pin"
    continue
  }
  set mean($name) [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
  set insertion($name) [tcl::mathfunc::max {*}$register_times]
  set skew($name) [expr {$insertion($name) - [tcl::mathfunc::min {*}$register_times]}]
  puts [format "%-6s %-5s %6d %8.3f %8.3f %8.3f %8.3f" $name regs [llength $register_times] \
    [tcl::mathfunc::min {*}$register_times] $mean($name) $insertion($name) $skew($name)]
  puts "       earliest $earliest_pin, latest $latest_pin"
  if {[llength $other_loads($name)]} {
    puts "       [llength $other_loads($name)] pins other than clock pins on the tree, first [get_full_name [lindex $other_loads($name) 0]]"
  }
}
puts ""

# Limits
check clock_sinks [expr {![llength $unclocked]}] [format "%d register clock pins off every clock tree%s" [llength $unclocked] \
  [expr {[llength $unclocked] ? ", first [lindex $unclocked 0]" : ""}]]
foreach name $clocks {
  if {![info exists skew($name)]} {
    continue
  }
  check clock_skew [expr {$skew($name) <= $skew_limit}] [format "%s skew %.3f ns (limit %.2f)" $name $skew($name) $skew_limit]
  if {$corner eq "slow"} {
    check clock_insertion_delay [expr {$insertion($name) <= $insertion_limit}] \
      [format "%s insertion delay %.3f ns (limit %.2f at the slow corner)" $name $insertion($name) $insertion_limit]
  }
}
if {[info exists mean(clk)] && [info exists mean(aclk)]} {
  set gap [expr {abs($mean(clk) - $mean(aclk))}]
  check clock_balance [expr {$gap <= $gap_limit}] [format "clk and aclk mean latencies %.3f and %.3f ns, %.3f apart (limit %.2f)" \
    $mean(clk) $mean(aclk) $gap $gap_limit]
} else {
  check clock_balance 0 "clk and aclk are not both clocks in the $mode mode"
}

# Slew on the tree
# Only where the SDC limits clock paths; the worst sink and tree pin are printed in any case.
set written [file tempfile sdc_name .sdc]
close $written
write_sdc $sdc_name
set limits {}
set file [open $sdc_name]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_max_transition\s+(?:-clock_path\s+)?(?:-rise\s+|-fall\s+)*([\d.eE+-]+)\s+(?:-clock_path\s+)?.*get_clocks\s+\{?([^\]\}]+)} \
         $line -> value names] && [string match *-clock_path* $line]} {
    foreach name $names {
      dict set limits $name [expr {[dict exists $limits $name] ? min($value, [dict get $limits $name]) : $value}]
    }
  }
}
close $file
file delete $sdc_name
# Register and SRAM clock pins at typical (the specification, section Clocking)
set sink_slew_limit 0.15
foreach name $clocks {
  set worst_sink 0.0
  set worst_sink_pin ""
  set slow_sinks 0
  dict for {kind pins} $sinks($name) {
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {$slew > $sink_slew_limit && $kind ne "gate"} {
        incr slow_sinks
      }
      if {$slew > $worst_sink} {
        set worst_sink $slew
        set worst_sink_pin [get_full_name $pin]
      }
    }
  }
  set worst_tree 0.0
  set over 0
  set first_over ""
  set over_pins {}
  set limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : ""}]
  foreach pin [concat $tree_pins($name) {*}[dict values $sinks($name)]] {
    set slew [get_property $pin slew_max]
    set worst_tree [expr {max($worst_tree, $slew)}]
    if {$limit ne "" && $slew > $limit} {
      incr over
      if {$first_over eq ""} {
        set first_over [get_full_name $pin]
      }
      lappend over_pins [format "%.0f ps %s" [expr {$slew * 1000}] [get_full_name $pin]]
    }
  }
  puts [format "%s slew: worst clock pin %.0f ps (%s), %d register and SRAM clock pins over 150 ps, worst of %d tree pins %.0f ps" \
    $name [expr {$worst_sink * 1000}] $worst_sink_pin $slow_sinks [llength $tree_pins($name)] [expr {$worst_tree * 1000}]]
  if {$corner eq "typical"} {
    check clock_pin_slew [expr {$slow_sinks == 0}] [format "%s register and SRAM clock pins within %.0f ps at typical: %d over" \
      $name [expr {$sink_slew_limit * 1000}] $slow_sinks]
  }
  foreach line [lrange [lsort -decreasing -dictionary $over_pins] 0 199] {
    puts "       over the clock-path slew limit: $line"
  }
  if {$limit ne ""} {
    check clock_slew [expr {$over == 0}] [format "%s clock-path slew limit %.3f ns: %d pins over%s" $name $limit $over \
      [expr {$over ? ", first $first_over" : ""}]]
  }
}

# Arrival by tap and the trunk, when asked for (make clock-taps)
if {[info exists ::env(CLOCK_TAP_REPORT)]} {
  source [file join [file dirname [info script]] clock_taps.tcl]
}

check_verdict "CLOCKS FAIL at the $corner corner in the $mode mode: %count misses" \
  "CLOCKS OPEN at the $corner corner in the $mode mode:" "CLOCKS PASS at the $corner corner in the $mode mode"
