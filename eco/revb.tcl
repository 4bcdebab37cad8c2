# Revision B by ECO on the base's routed database: the coverage bus moves to the south edge and the segment and
# coverage budgets tighten. Run by mk/revb.mk's eco-revb target inside the flow's environment, where FLOW_SDC
# reads the Revision B constraints.
source $::env(RASTERIZER_ROOT)/flow/eco_session.tcl
source $::env(RASTERIZER_ROOT)/flow/eco_routed_repair.tcl
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(FASTROUTE_TCL)
source $::env(RASTERIZER_ROOT)/flow/global_route_setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Worst setup and hold slack of the paths through each port group
proc port_slacks {stage} {
  puts "Port slacks $stage"
  foreach {group direction names} {
    "segment input"   -from {seg_valid seg_data[*]}
    "seg_ready"       -to   {seg_ready}
    "coverage output" -to   {cov_valid cov_data[*]}
    "cov_ready"       -from {cov_ready}
  } {
    set worst {}
    foreach delay {max min} {
      set slack ""
      foreach path [find_timing_paths $direction [get_ports $names] -path_delay $delay -group_path_count 1] {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
          set slack $value
        }
      }
      lappend worst [expr {$slack eq "" ? "   none" : [format %7.3f $slack]}]
    }
    puts [format "  %-16s setup %s  hold %s" $group {*}$worst]
  }
}

# Base parasitics from sign-off, with every name of the base kept
set renamed [plain_names]
read_signoff_parasitics $::env(REVB_SPEF_DIR)
restore_names $renamed

report_worst_slack -max
report_worst_slack -min
port_slacks "before, on the base with Revision B's budgets and sign-off parasitics"

# The repair that a port's worst paths ask for: the slowest buffer on the path with its next size where setup
# misses the margin, and the input pin that gets a delay cell where hold misses it. Sizing only the buffer on the
# port's own net left cov_ready at -0.223 ns against its 6.6 ns budget on eco-44 (signoff-revb-5): the port's
# buf_16 was as strong as it gets, and the stage that took the time, a buf_4 into 0.18 pF (0.85 ns), came two
# buffers later.
set setup_margin 0.1
set hold_margin 0.05
set stronger {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4
              sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8
              sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16
              sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__buf_16}
set revb_ports [list seg_valid seg_ready cov_valid cov_ready]
for {set bit 0} {$bit < 128} {incr bit} {
  lappend revb_ports "seg_data\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend revb_ports "cov_data\[$bit\]"
}
# The buffer on a path that takes the longest from its input to its output and has a larger size to go to
proc slowest_buffer {path} {
  global stronger
  set slowest ""
  set longest 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[catch {sta::sta_to_db_pin $pin} iterm]} {
      set iterm ""
    }
    if {$iterm ne "NULL" && $iterm ne "" && [$iterm isOutputSignal] && $previous ne ""} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $stronger $master] && [dict get $stronger $master] ne $master
          && $arrival - $previous > $longest} {
        set longest [expr {$arrival - $previous}]
        set slowest $inst
      }
    }
    set previous $arrival
  }
  return $slowest
}

proc port_repairs {name} {
  global block stronger setup_margin hold_margin
  set port [get_ports $name]
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set buffer ""
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[dict exists $stronger [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  set resize ""
  foreach path [find_timing_paths $direction $port -path_delay max] {
    if {[get_property $path slack] >= $setup_margin} {
      continue
    }
    set slowest [slowest_buffer $path]
    if {$slowest eq "" && $buffer ne "" &&
        [dict get $stronger [[$buffer getMaster] getName]] ne [[$buffer getMaster] getName]} {
      set slowest $buffer
    }
    if {$slowest ne ""} {
      set resize [list [$slowest getName] [dict get $stronger [[$slowest getMaster] getName]]]
    }
  }
  set hold_pin ""
  foreach path [find_timing_paths $direction $port -path_delay min] {
    if {[get_property $path slack] >= $hold_margin} {
      continue
    }
    if {$direction eq "-from"} {
      set hold_pin [sta::sta_to_db_pin [get_property $path endpoint]]
    } elseif {$buffer ne ""} {
      set hold_pin [$buffer findITerm A]
    }
  }
  return [list $resize $hold_pin]
}
set missed_before {}
foreach name $revb_ports {
  if {[port_repairs $name] ne [list {} {}]} {
    dict set missed_before $name 1
  }
}
puts "Ports under the margins before the move: [dict size $missed_before]"

# Clock network
# Every net from a clock port through buffers, inverters and clock gates, with the cells that drive them.
set clock_nets {}
set clock_cells {}
proc walk_clock {net} {
  global clock_nets clock_cells
  if {[dict exists $clock_nets [$net getName]]} {
    return
  }
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set outputs {}
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "OUTPUT"} {
        lappend outputs $mterm
      } elseif {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    if {[regexp {__s?dlclkp_} [$master getName]]} {
      dict set clock_cells [$inst getName] 1
      set gated [[$inst findITerm GCLK] getNet]
    } elseif {$inputs == 1 && [llength $outputs] == 1} {
      dict set clock_cells [$inst getName] 1
      set gated [[$inst getITerm [lindex $outputs 0]] getNet]
    } else {
      continue
    }
    if {$gated ne "NULL"} {
      walk_clock $gated
    }
  }
}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    walk_clock [[$block findBTerm [get_full_name $port]] getNet]
  }
}
puts "Clock network: [dict size $clock_nets] nets, [dict size $clock_cells] buffers, inverters and gates"

# Cells as they stand, fill aside
proc is_fill {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}
set before {}
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
}

# Cells added, removed, resized and moved against the base, and the nets whose wires must be routed again.
# Stops the run if any of them belongs to the clock network or is a clock cell.
proc edits {} {
  global block before clock_nets clock_cells moved_ports
  set result [dict create added {} removed {} resized {} moved {} nets {}]
  set now {}
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set now $name 1
    if {![dict exists $before $name]} {
      dict lappend result added $name
    } else {
      lassign [dict get $before $name] location old_master
      if {$old_master ne $master} {
        dict lappend result resized $name
      } elseif {$location ne [$inst getLocation]} {
        dict lappend result moved $name
      } else {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set result nets [$net getName] 1
      }
    }
  }
  dict for {name state} $before {
    if {![dict exists $now $name]} {
      dict lappend result removed $name
    }
  }
  foreach port $moved_ports {
    dict set result nets [[[$block findBTerm $port] getNet] getName] 1
  }
  set clocked {}
  foreach kind {added removed resized moved} {
    foreach name [dict get $result $kind] {
      set master [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 1] : ""}]
      if {[dict exists $clock_cells $name] || [regexp {__(clkbuf|clkinv|clkdlybuf|s?dlclkp)} $master]} {
        lappend clocked "$kind clock cell $name"
      }
    }
  }
  foreach name [dict get $result added] {
    if {[regexp {__(clkbuf|clkinv|clkdlybuf|s?dlclkp)} [[[$block findInst $name] getMaster] getName]]} {
      lappend clocked "added clock cell $name"
    }
  }
  foreach name [dict keys [dict get $result nets]] {
    if {[dict exists $clock_nets $name]} {
      lappend clocked "clock net $name"
    }
  }
  if {[llength $clocked]} {
    error "Revision B: the edit set reaches the frozen clock tree: [lrange $clocked 0 9]"
  }
  return $result
}

# Cells that stand as in the base are locked while the rest is legalized.
proc as_in_base {inst} {
  global before
  set name [$inst getName]
  return [expr {[dict exists $before $name]
    && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}
proc legalize {} {
  legalize_around as_in_base
  check_placement_unpadded_on_failure "Revision B"
}

# Only the wires of nets on changed cells and moved pins are taken out. Global routing then routes them again.
set rerouted {}
proc reroute {} {
  global block rerouted
  dict for {name flag} [dict get [edits] nets] {
    if {[dict exists $rerouted $name]} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted $name 1
  }
  global_route -end_incremental
}

remove_fillers
global_route -start_incremental

# Coverage pins on the south edge
# The bus takes the edge from 300 um to 20 um west of the south-east corner, above the output slice, in the order
# that the base gives it from north to south on the east edge, here from west to east. Pins are on met2 tracks.
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set moved_ports [list cov_valid cov_ready]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend moved_ports "cov_data\[$bit\]"
}
set west [expr {$die_width - 300.0}]
set east [expr {$die_width - 20.0}]
set step [expr {($east - $west) / ([llength $moved_ports] - 1)}]
set position $west
set pin_x {}
foreach port $moved_ports {
  set x [expr {0.23 + 0.46 * round(($position - 0.23) / 0.46)}]
  place_pin -pin_name $port -layer met2 -location [list $x 0.5] -pin_size {0.28 1.0}
  dict set pin_x $port $x
  set position [expr {$position + $step}]
}

# Port buffers beside their pins
# The flop or gate behind a buffer stays: the output slice is in the south-east corner already.
set core_bottom [[$block getCoreArea] yMin]
foreach port $moved_ports {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {__(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
      continue
    }
    set x [expr {round([dict get $pin_x $port] * $dbu) - [[$inst getMaster] getWidth] / 2}]
    $inst setLocation $x $core_bottom
  }
}
legalize
reroute
estimate_parasitics -global_routing
port_slacks "after the pin move, on global routing"

# Timing repair on the port paths
# repair_timing works on every endpoint of the design, and with the rest held by dont_touch it stops on the first
# net that it may not edit (RSZ-3009). The port paths are therefore repaired here: a port buffer under the setup
# margin is sized up, and a register or port buffer at the end of a path under the hold margin gets a delay cell
# in front of its input. Global routing estimates every net, so a port whose pin stayed is judged by the
# sign-off parasitics read before the move, and only a moved one by the estimates.
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
set delays 0
for {set round 1} {$round <= 3} {incr round} {
  set resize {}
  set hold_pins {}
  foreach name [concat $moved_ports [dict keys $missed_before]] {
    lassign [port_repairs $name] buffer_master hold_pin
    if {$buffer_master ne ""} {
      dict set resize {*}$buffer_master
    }
    if {$hold_pin ne ""} {
      dict set hold_pins $hold_pin 1
    }
  }
  if {![dict size $resize] && ![dict size $hold_pins]} {
    break
  }

  global_route -start_incremental
  dict for {name master} $resize {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
  dict for {iterm flag} $hold_pins {
    set load [$iterm getInst]
    set net [$iterm getNet]
    incr delays
    set delayed [odb::dbNet_create $block revb_hold_net_$delays]
    set delay [odb::dbInst_create $block $delay_master revb_hold_$delays]
    $delay setLocation {*}[$load getLocation]
    $delay setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $delayed
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $delayed
  }
  puts "Timing repair round $round: [dict size $resize] port buffers sized up, [dict size $hold_pins] delay cells"
  legalize
  reroute
  estimate_parasitics -global_routing
  port_slacks "after timing repair round $round, on global routing"
}

# Findings of earlier attempts
# The router runs once in a session, because a second detailed_route in the same session counted about 2,000
# violations more than the first. What an attempt finds is listed in revb_reroute.txt, and make starts the ECO
# again from the base: a gate on a rerouted net that broke the antenna rule gets a diode, and a net on whose pin
# the router stopped is routed again. A finding "diode GATE NET K" is the gate's K-th diode (K is 1 when left out).
set findings $::env(RESULTS_DIR)/revb_reroute.txt
set diodes {}
set extra_nets {}
set sizes {}
set buffers {}
if {[file exists $findings]} {
  set file [open $findings]
  foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq "diode"} {
      set index [expr {[llength $line] > 3 ? [lindex $line 3] : 1}]
      dict set diodes [list [lindex $line 1] $index] [lindex $line 2]
    } elseif {[lindex $line 0] eq "net"} {
      dict set extra_nets [lindex $line 1] 1
    } elseif {[lindex $line 0] eq "size"} {
      dict set sizes [lindex $line 1] [lindex $line 2]
    } elseif {[lindex $line 0] eq "buffer"} {
      dict set buffers [lindex $line 1] [lindex $line 2]
    }
  }
  close $file
}

# Buffers beside registers
# A register keeps its size, since a new size would reroute its clock pin. Its output net is split by a buffer
# beside it that takes every load. A diode found earlier for a gate on that net goes on the buffer's output net.
set split {}
if {[dict size $buffers]} {
  global_route -start_incremental
  set count 0
  dict for {net_name master} $buffers {
    set output [buffer_beside_driver $block [$block findNet $net_name] $master revb_slew_buffer_[incr count] \
      revb_slew_net_$count]
    dict set split $net_name [$output getName]
  }
  puts "Slew: $count buffers beside registers from earlier attempts"
  legalize
  reroute
}

if {[dict size $sizes]} {
  global_route -start_incremental
  dict for {name master} $sizes {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
  puts "Timing: [dict size $sizes] cells sized up from earlier attempts"
  legalize
  reroute
}

if {[dict size $diodes]} {
  global_route -start_incremental
  set count 0
  dict for {key net_name} $diodes {
    if {[dict exists $split $net_name]} {
      set net_name [dict get $split $net_name]
    }
    antenna_diode $block [$block findInst [lindex $key 0]] [$block findNet $net_name] revb_antenna_diode_[incr count]
  }
  puts "Antennas: $count diodes from earlier attempts"
  legalize
  reroute
}

dict for {name flag} $extra_nets {
  set net [$block findNet $name]
  if {[dict exists $clock_nets $name]} {
    error "Revision B: the router asks to route the clock net $name again"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set rerouted $name 1
}

# Edit set before routing
set change [edits]
foreach kind {added removed resized moved} {
  puts "Revision B: [llength [dict get $change $kind]] cells $kind"
}
puts "Revision B: [dict size $rerouted] nets to route again"

# Detailed routing
# On a routed base the router can stop on a pin of a net that was not touched, for which it finds no access
# point (DRT-1231). That net is listed for the next attempt.
set route_arguments [list -output_drc $::env(REPORTS_DIR)/revb_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
source $::env(RASTERIZER_ROOT)/flow/sram_pin_corridors.tcl
utl::teeStringBegin
set failed [catch {detailed_route {*}$route_arguments} message]
set log [utl::teeStringEnd]
source $::env(RASTERIZER_ROOT)/flow/detail_route_done.tcl
set found {}
if {$failed} {
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
    set inst [$block findInst [file dirname $pin]]
    if {$inst ne "NULL"} {
      lappend found "net [list [[[$inst findITerm [file tail $pin]] getNet] getName]]"
    }
  }
  if {![llength $found]} {
    error $message
  }
}

# Antennas on the rerouted nets
# repair_antennas works on every net of the design, and the base's own nets must stay as they are, so a rerouted
# net that breaks the rule is listed for a diode at each of its gates. A diode at the violating gate alone moved
# the violation to the next gate of the same net once the net was routed again. Where the gates have their diodes
# and the net still breaks the rule, more are listed at once by the ratio, up to eight a gate: revb_hold_3's input
# on met3 was at 3,659 against 3,126 with one diode and at 3,627 against 3,300 with two (revb-8, then the trial
# revb-9).
proc diodes_at_every_gate {gates index} {
  global diodes
  foreach gate $gates {
    if {![dict exists $diodes [list $gate $index]]} {
      return 0
    }
  }
  return 1
}
set unrepaired {}
if {!$failed} {
  set antenna_report $::env(REPORTS_DIR)/revb_antennas.rpt
  check_antennas -report_file $antenna_report
  dict for {net_name item} [antenna_excess $antenna_report] {
    if {![dict exists $rerouted $net_name]} {
      continue
    }
    lassign $item missing net_gates
    set next 1
    while {$next <= 8 && [diodes_at_every_gate $net_gates $next]} {
      incr next
    }
    if {$next > 8} {
      lappend unrepaired $net_name
      continue
    }
    set last [expr {$next == 1 ? 1 : min($next + $missing - 1, 8)}]
    for {set index $next} {$index <= $last} {incr index} {
      foreach gate $net_gates {
        if {![dict exists $diodes [list $gate $index]]} {
          lappend found [expr {$index == 1 ? "diode [list $gate] [list $net_name]"
                                           : "diode [list $gate] [list $net_name] $index"}]
        }
      }
    }
  }
}
# Findings are added to the file, and the attempt stops so that make runs the next one
proc stop_with_findings {found what} {
  set file [open $::findings a]
  puts $file [join [lsort -unique $found] "\n"]
  close $file
  error "Revision B: [llength [lsort -unique $found]] $what written to $::findings for the next attempt"
}
if {[llength $found]} {
  stop_with_findings $found findings
}
if {[llength $unrepaired]} {
  puts "Antennas: [llength $unrepaired] rerouted nets break the rule with eight diodes at each gate: $unrepaired"
} else {
  puts "Antennas: no rerouted net breaks the rule"
}

filler_placement $::env(FILL_CELLS)
global_connect

# Edit set as routed
set change [edits]
set added [llength [dict get $change added]]
set moved [llength [dict get $change moved]]
puts "Revision B: cells added $added, cells moved $moved, cells resized [llength [dict get $change resized]],\
  cells removed [llength [dict get $change removed]], $added + $moved against the limit of 800"
puts "Revision B: nets rerouted [dict size $rerouted]"
puts "Revision B: no clock cell or clock net in the edit set"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Port slacks on the routed layout, with the flow's own extraction at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set extracted $::env(RESULTS_DIR)/6_1_revb.spef
write_spef $extracted
read_spef -corner slow $extracted
read_spef -corner fast $extracted
report_worst_slack -max
report_worst_slack -min
port_slacks "after routing, on the flow's extraction"
file delete $extracted

# A port path under the setup margin on the routed extraction gets its slowest buffer as a buf_16 in the next
# attempt. The repair before routing judges the moved ports by global-routing estimates of every net, which gave
# cov_ready +2.166 ns where this extraction gave -0.156 ns and sign-off -0.223 ns (revb-7, signoff-revb-6).
set found {}
foreach name [concat $moved_ports [dict keys $missed_before]] {
  set port [get_ports $name]
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach path [find_timing_paths $direction $port -path_delay max] {
    if {[get_property $path slack] < $setup_margin} {
      set slowest [slowest_buffer $path]
      if {$slowest ne ""} {
        lappend found "size [list [$slowest getName]] sky130_fd_sc_hd__buf_16"
      }
    }
  }
}

# A pin of a rerouted net over the slew limit less 0.1 ns on the routed extraction gets its net's driver at the
# strongest size of its kind in the next attempt, or a buf_8 beside it where the driver is a register. The flops
# that drive the coverage pins' buffers at the south edge are sdfxtp_1, and cov_data[0]'s 420 um to its buffer came
# out at 1.014 ns against 1.0 at sign-off (revb-8, signoff-revb-7). The limit is lowered after the constraints were
# written, for this report only.
set pins_rerouted {}
dict for {name flag} $rerouted {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    dict set pins_rerouted [string map {\\ {}} $pin] $net
  }
}
set slew_limit 0.9
set_max_transition $slew_limit [current_design]
set slow_pins {}
dict for {pin slew} [slew_violators $slew_limit] {
  if {![dict exists $pins_rerouted $pin]} {
    continue
  }
  dict set slow_pins $pin $slew
  foreach iterm [[dict get $pins_rerouted $pin] getITerms] {
    if {[$iterm isOutputSignal]} {
      set finding [slew_repair $pin $slew $iterm $clock_cells]
      if {$finding ne ""} {
        lappend found $finding
      }
    }
  }
}
puts "Slew: [dict size $slow_pins] pins of rerouted nets over $slew_limit ns on the flow's extraction"
if {[llength $found]} {
  stop_with_findings $found "cells to size up or buffers to add for port paths and slew,"
}
