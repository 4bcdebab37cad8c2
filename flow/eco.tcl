# ECO on the routed design: setup and hold repair against sign-off's extracted parasitics, then incremental
# legalization and routing of what changed. It runs in two rounds, the second on the first's result against
# the parasitics that sign-off extracts from it (ECO_ROUND). Run by mk/flow.mk's eco target inside the flow's environment.
source $::env(RASTERIZER_ROOT)/flow/eco_session.tcl
# Changed nets are estimated at 1.5 times the platform's met1 wire resistance and capacitance. With the
# platform's values, sign-off found the repaired design at -0.65 ns where the ECO saw +0.02 ns, and two new
# buffers driving 289 and 298 fF against the 198.7 fF limit (run eco-16).
set_wire_rc -signal -resistance [expr {1.5 * 8.929e-04}] -capacitance [expr {1.5 * 1.72375e-04}]
# Names stay plain until the database is written, because the SPEF is read again after the estimate below.
set renamed [plain_names]
read_signoff_parasitics $::env(ECO_SPEF_DIR)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(RASTERIZER_ROOT)/flow/placement_padding.tcl

proc class_figures {stage} {
  puts [format "ECO %s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance pins over" $stage \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}
class_figures before

# Cells and connections as they stand
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set block [ord::get_db_block]
proc placement_snapshot {block} {
  set snapshot {}
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $snapshot
}
set before [placement_snapshot $block]
set connections {}
foreach net [$block getNets] {
  dict set connections [$net getName] [net_pins $net]
}

# The second ECO round (ECO_ROUND 2, against sign-off's parasitics of the first) first deals with the loads that
# the first left over the slew limit and that repair does not reach (flow/eco_far_loads.tcl): tie cells beside
# their far loads and antenna diodes beside the gates over the ratio here, ahead of the estimate below, since
# repair's estimate stops on nets made in the database after it (EST-0104), and buffers for far loads once it
# is made.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
# Cells that the round moves by hand stay free in legalization (41 tie cells were left off the site grid in run
# eco-20, DPL-0006).
set ::eco_unlocked {}
if {$eco_round == 2} {
  source $::env(RASTERIZER_ROOT)/flow/eco_far_loads.tcl
  eco_tie_far_loads $block 20
  eco_antenna_diodes $block $::env(ECO_ANTENNA_REPORT) 12
}

# Tie cells that the far-load moves left without a load are removed with their nets. Round 2 of eco-38 left
# one, whose stale guides missed its moved pin, and detailed routing stopped (DRT-0222). Removed after the last
# legalization, its site was left without a filler (the only such gap in eco-38's rows) and sign-off's drc found
# the break in the n-well there (nwell.2a, signoff-8). The removal therefore comes ahead of legalization, and
# ahead of repair's estimate too, since nets destroyed after it stop repair (EST-0104, run eco-39); a tie cell
# that repair leaves without a load is followed by one more legalization.
proc eco_remove_idle_ties {block} {
  set idle_ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ([$net getITermCount] > 1 || [llength [$net getBTerms]])} {
        set used 1
      }
    }
    if {!$used} {
      lappend idle_ties $inst
    }
  }
  foreach inst $idle_ties {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
  }
  puts "ECO: [llength $idle_ties] tie cells without a load removed"
  return [llength $idle_ties]
}
eco_remove_idle_ties $block

# Repair estimates each net that it changes from placement, and every other net keeps sign-off's parasitics.
# On a routed design repair_timing takes detailed routing as the source and rebuilds a changed net from its
# global route: it stopped on a crossbar net whose global route reached 1 of its 5 pins (RSZ-0074, runs eco-1
# to eco-5) and crashed with no global routes (eco-6, eco-7). Repair therefore runs as on a placed design, with
# no global routing open, since incremental routing during repair stopped it (GRT-0703, eco-10).
remove_fillers
estimate_parasitics -placement
read_signoff_parasitics $::env(ECO_SPEF_DIR)
class_figures "before, with placement estimates for changed nets"

# Clock balance first, so that repair sees the padded tree
source $::env(RASTERIZER_ROOT)/flow/eco_clock_balance.tcl
proc eco_parasitics {} {
  estimate_parasitics -placement
  read_signoff_parasitics $::env(ECO_SPEF_DIR)
}
eco_clock_balance $block [expr {[info exists ::env(ECO_CLOCK_WINDOW)] ? $::env(ECO_CLOCK_WINDOW) : 0.45}] eco_parasitics
class_figures "after the clock balance"
rename design_is_routed routed_design_check
proc design_is_routed {args} {
  return 0
}

if {$eco_round == 2} {
  eco_far_load_buffers $block
  class_figures "round 2 after tie cells and far-load buffers"
  eco_useful_skew $block
  class_figures "round 2 after useful skew"
}

# The clock gates' enable nets keep the buffering that the flow gave them. Each reaches dozens of gate copies
# across the strip (58 for the crossbar's stage gate). In runs eco-17 and eco-18 setup repair went from -0.23 to
# -1.10 ns over 216 endpoints, all at gate enables; eco-19, with these nets kept, went the same way, so the
# cause lies elsewhere.
set enable_nets {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GATE] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set enable_nets [$net getName] $net
    }
  }
}
foreach net [dict values $enable_nets] {
  $net setDoNotTouch 1
}

# Repair and legalization, in two passes. Only new, resized and moved cells move in legalization, and among locked
# neighbours one moved 351 um (run eco-16), which sign-off then saw as a -0.65 ns path; the second pass repairs
# what legalization broke, with the moved cells' nets estimated again.
proc same_cell {inst} {
  global before
  set name [$inst getName]
  return [expr {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
    && ![dict exists $::eco_unlocked $name]}]
}

for {set pass 1} {$pass <= 2} {incr pass} {
  # One class at a time: setup at ss, hold at ff, then slew and capacitance
  repair_timing -setup -setup_margin 0.02 -repair_tns 100 -verbose
  class_figures "pass $pass after setup repair"
  repair_timing -hold -hold_margin 0.03 -verbose
  class_figures "pass $pass after hold repair"
  repair_design -verbose
  class_figures "pass $pass after slew and capacitance repair"

  legalize_around same_cell
  check_placement_unpadded_on_failure ECO
  class_figures "pass $pass after legalization"
}
rename design_is_routed ""
rename routed_design_check design_is_routed
foreach net [dict values $enable_nets] {
  $net setDoNotTouch 0
}
if {[eco_remove_idle_ties $block]} {
  legalize_around same_cell
}

# Wires of every net on a new, resized or moved cell are routed again.
proc as_placed {snapshot inst} {
  set name [$inst getName]
  return [expr {[dict exists $snapshot $name]
    && [dict get $snapshot $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}
proc changed_nets {block snapshot} {
  set nets {}
  foreach inst [$block getInsts] {
    if {[as_placed $snapshot $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}
set touched [changed_nets $block $before]

# Buffer removal, gate cloning and pin swaps change nets whose cells stay as they were.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} &&
      (![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}

# Nets of the base's last router violations are routed again too (shorts at one corner of bank 1 on route-8e).
proc report_nets {file} {
  set nets {}
  if {[file exists $file]} {
    foreach line [split [exec cat $file] "\n"] {
      if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source $sources {
          if {[regexp {^net:(.+)$} $source -> name]} {
            lappend nets $name
          }
        }
      }
    }
  }
  return [lsort -unique $nets]
}
foreach name [report_nets $::env(ECO_ROUTE_DRC)] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}

proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "ECO: [dict size $touched] nets to route again"
destroy_wires [dict values $touched]
write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb

# Global routes give the touched nets their guides, and the other nets keep their wires. Where the kept wires
# leave a touched pin's global routing cell no room (3 cells at capacity 0 in run eco-12), the wires of the most
# local nets whose pins span it come off as well and everything is routed globally again, since detailed routing refuses
# congested guides (DRT-0352).
proc report_boxes {file} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach line [split [exec cat $file] "\n"] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    }
  }
  return $boxes
}

proc wires_through {box limit} {
  lassign $box x1 y1 x2 y2
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    set bbox [$net getTermBBox]
    if {[$bbox xMax] < $x1 || [$bbox xMin] > $x2 || [$bbox yMax] < $y1 || [$bbox yMin] > $y2} {
      continue
    }
    lappend found [list [expr {double([$bbox dx]) * [$bbox dy]}] $net]
  }
  return [lmap item [lrange [lsort -real -index 0 $found] 0 [expr {$limit - 1}]] {lindex $item 1}]
}

proc route_global {} {
  set congestion $::env(REPORTS_DIR)/eco_congestion.rpt
  for {set round 1} {1} {incr round} {
    file delete -force $congestion
    if {![catch {global_route -congestion_report_file $congestion -verbose} message]} {
      return
    }
    if {$round == 4 || ![file exists $congestion]} {
      error "ECO: global routing still congested after $round rounds ($message), see $congestion"
    }
    set crowded {}
    foreach box [report_boxes $congestion] {
      lappend crowded {*}[wires_through $box [expr {10 * $round}]]
    }
    set crowded [lsort -unique $crowded]
    puts "ECO: congested global routing, [llength $crowded] routed nets there are routed again"
    destroy_wires $crowded
  }
}
route_global

# Clock nets that the ECO routes over more than 100 um get guides on met3 and met4, since its global routing has
# no layer range of its own (round 1 of eco-37 ran the clk0 leaf of bank 2's first SRAM to its new pin buffer at
# 490 ps). A pad's net of a few microns keeps its global route: with every pad net taken up to met3 and down
# again among the gate copies, round 1 of eco-45 routed with 4,267 shorts, mostly on clock nets.
set clock_routes $::eco_clock_rerouted
set guide_span [expr {100 * [$block getDbUnitsPerMicron]}]
foreach net [dict values $touched] {
  set box [$net getTermBBox]
  if {[$net getSigType] eq "CLOCK" && [lsearch -exact $clock_routes $net] < 0 && [$box dx] + [$box dy] > $guide_span} {
    lappend clock_routes $net
  }
}
eco_clock_guides $clock_routes

# Detailed routing
# The router can stop on a pin without an access point on a net that kept its wires (DRT-1231 at a crossbar
# adder's carry input beside repaired cells, run eco-13). The wires of that pin's instance come off too, clock
# nets included, the instance is mirrored, and the router runs again. Round 1 of eco-45 stopped four times on the
# clock pin of a gate copy that legalization had abutted to another copy, with its signal nets routed again.
proc route_detailed {} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {![llength $pins] || $attempt == 4} {
      error "ECO: detailed routing stopped: $message"
    }
    set nets {}
    foreach {line pin} $pins {
      set inst [[ord::get_db_block] findInst [file dirname $pin]]
      if {$inst eq "NULL"} {
        error "ECO: detailed routing stopped at $pin, which is not in the database"
      }
      # The cell is also mirrored in its row, which moves its pins away from the neighbour that blocks them.
      lassign [$inst getLocation] x y
      $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
      $inst setLocation $x $y
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
          lappend nets [$iterm getNet]
        }
      }
    }
    puts "ECO: no access point at [lmap {line pin} $pins {set pin}], [llength $nets] nets routed again"
    destroy_wires $nets
  }
}
source $::env(RASTERIZER_ROOT)/flow/sram_pin_corridors.tcl
route_detailed

# The last round's own new nets are repaired for antennas as the flow's routing step does: the router's diodes,
# then detailed routing of what they touch. Round 2 of eco-38 left 21 nets over the ratio, mostly on its
# far-load buffers' new nets, and the round after it is sign-off; with this repair run eco-42 left 6, on nets
# that already carried diodes (GRT-0243).
if {$eco_round == 2 && [repair_antennas]} {
  route_detailed
}

# Antennas and slew on the round's own routing
# The router's repair skips a net that carries diodes already (GRT-0243), which left 3 nets over the ratio on
# eco-44, and the estimate that placed the far-load buffers does not see the routed detours (eco-42: 2,200 um of
# wire for a 425 um span). Each pass checks the antennas and extracts the layout with the flow's rules. A gate
# over the ratio gets diodes by the ratio, and a net with a pin over 0.98 ns gets a buffer beside its register
# driver or its driver at the strongest size. The nets that changed are then routed again, and after three
# passes a last check reports what is left. The slew margin is small because repair leaves many pins just
# under 1 ns: on eco-44 the flow's extraction found 38 pins over 1 ns (sign-off 33), 69 over 0.98 ns and 1,256
# over 0.9 ns.
if {$eco_round == 2} {
  source $::env(RASTERIZER_ROOT)/flow/eco_routed_repair.tcl
  set extracted $::env(RESULTS_DIR)/6_0_eco_routed.spef
  set routed_copy $::env(RESULTS_DIR)/6_0_eco_routed.odb
  set slew_limit 0.98
  set extraction_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
  if {![file readable $extraction_rules]} {
    error "ECO: no extraction rules at $extraction_rules"
  }
  set dbu [$block getDbUnitsPerMicron]
  set gate_diodes {}
  set count 0
  proc gate_pin {gate net} {
    foreach iterm [$gate getITerms] {
      if {[$iterm getNet] eq $net && ![$iterm isOutputSignal]} {
        return $iterm
      }
    }
  }
  proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] x y
        if {[llength $previous]} {
          set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        }
        set previous [list $x $y]
      } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                                   $odb::dbWireDecoder_VWIRE]} {
        set previous {}
      }
    }
    return $length
  }
  for {set pass 1} {1} {incr pass} {
    set antenna_report $::env(REPORTS_DIR)/eco_routed_antennas_$pass.log
    check_antennas -report_file $antenna_report
    set excess [antenna_excess $antenna_report]

    # The extraction runs in a session of its own on a copy of the database, because extract_parasitics
    # orders every net's wires and leaves joints that detailed routing then refuses (DRT-1010). It uses the
    # kit's maximum rules, as sign-off does at ss: with the platform's rules the trial on eco1 of release 1.1
    # left 9 pins that sign-off put at 1.006 to 1.021 ns under 0.98 ns.
    write_db $routed_copy
    exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit << "
      read_db $routed_copy
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $extraction_rules
      write_spef $extracted
    " >@ stdout 2>@ stderr
    file delete $routed_copy
    read_spef -corner slow $extracted
    read_spef -corner fast $extracted
    # The limit is lowered for this report only and set back to the constraints' 1 ns for the written SDC.
    set_max_transition $slew_limit [current_design]
    set slow [slew_violators $slew_limit]
    set_max_transition 1.0 [current_design]
    file delete $extracted
    puts "ECO routed check $pass: [dict size $excess] nets over the antenna ratio, [dict size $slow] pins over\
      $slew_limit ns, [sta::max_slew_violation_count] over 1 ns"
    foreach {pin slew} [lrange [lsort -stride 2 -index 1 -real -decreasing $slow] 0 39] {
      puts "ECO routed check $pass: $pin at $slew ns"
    }
    if {(![dict size $excess] && ![dict size $slow]) || $pass == 4} {
      break
    }
    set snapshot [placement_snapshot $block]
    set reroute {}

    # Diodes by the ratio at the gates over it, up to eight a gate over the passes
    # A gate that needs more gets a buf_8 beside it instead, which takes the gate off the long wire: the
    # buffer's input has 0.7425 um2 of gate against 0.126 um2 at a flop's D, so the ratio on the wire falls by
    # as much, and the gate keeps only the short run from the buffer.
    set diodes {}
    set gate_buffers {}
    dict for {net_name item} $excess {
      lassign $item missing all_gates gates
      set net [$block findNet $net_name]
      foreach gate_name $gates {
        set gate [$block findInst $gate_name]
        if {$gate eq "NULL" || $net eq "NULL"} {
          puts "ECO routed check $pass: $gate_name on $net_name is not in the database"
          continue
        }
        set placed [expr {[dict exists $gate_diodes $gate_name] ? [dict get $gate_diodes $gate_name] : 0}]
        if {$placed + $missing > 8 && [$net getSigType] eq "SIGNAL"} {
          dict set gate_buffers $gate_name [gate_pin $gate $net]
          continue
        }
        for {set index 0} {$index < $missing} {incr index} {
          lappend diodes [antenna_diode $block $gate $net eco_routed_diode_[incr count]] $gate
        }
        dict set gate_diodes $gate_name [expr {$placed + $missing}]
      }
    }

    # Slew: stronger drivers, and detours routed again
    # A driver at the strongest size of its kind gets a buf_16 beside it that takes its loads. A net whose wire
    # is over twice its pins' span and 200 um longer is routed again as well.
    set findings {}
    foreach {pin slew} $slow {
      if {[catch {sta::sta_to_db_pin [get_pins -quiet $pin]} iterm] || $iterm in {"" NULL} || [$iterm getNet] eq "NULL"} {
        puts "ECO routed check $pass: $pin at $slew ns is a port or has no net"
        continue
      }
      set net [$iterm getNet]
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$net getTermBBox]
      set span [expr {[$box dx] + [$box dy]}]
      set length [routed_length $net]
      if {![dict exists $reroute [$net getName]] && $length > max(2 * $span, $span + 200 * $dbu)} {
        puts "ECO routed check $pass: [$net getName] has [expr {$length / $dbu}] um of wire for a\
          [expr {$span / $dbu}] um span, routed again"
        dict set reroute [$net getName] $net
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isBlock]} {
          puts "ECO routed check $pass: $pin at $slew ns, its driver is the macro [[$driver getInst] getName]"
        } elseif {[$driver isOutputSignal]} {
          set finding [slew_repair $pin $slew $driver {}]
          set master [[[$driver getInst] getMaster] getName]
          if {$finding eq "" && ![regexp {__(clkbuf|clkinv|clkdlybuf|s?dlclkp|buf_16|conb)} $master]} {
            set finding "buffer [list [$net getName]] sky130_fd_sc_hd__buf_16"
          }
          lappend findings $finding
        }
      }
    }
    set buffers 0
    set sizes 0
    foreach finding [lsort -unique $findings] {
      lassign $finding kind name master
      if {$kind eq "buffer"} {
        buffer_beside_driver $block [$block findNet $name] $master eco_slew_buffer_[incr count] eco_slew_net_$count
        incr buffers
      } elseif {$kind eq "size"} {
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
        incr sizes
      }
    }
    legalize_around [list as_placed $snapshot]

    # Where legalization took a diode more than 10 um from its gate, the diode is removed and the gate gets
    # the buffer, because a diode off the gate's own metal piece earns it no credit.
    set far 0
    foreach {diode gate} $diodes {
      set distance [expr {abs([lindex [$diode getLocation] 0] - [lindex [$gate getLocation] 0])
                          + abs([lindex [$diode getLocation] 1] - [lindex [$gate getLocation] 1])}]
      if {$distance > 10 * $dbu} {
        set net [[$diode findITerm DIODE] getNet]
        odb::dbInst_destroy $diode
        incr far
        if {[$net getSigType] eq "SIGNAL"} {
          dict set gate_buffers [$gate getName] [gate_pin $gate $net]
        }
      }
    }
    dict for {gate_name pin} $gate_buffers {
      if {$pin eq ""} {
        continue
      }
      set net [$pin getNet]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] eco_antenna_buffer_[incr count]]
      set output [odb::dbNet_create $block eco_antenna_net_$count]
      $pin disconnect
      $pin connect $output
      $buffer setLocation {*}[[$pin getInst] getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      dict set reroute [$net getName] $net
    }
    if {[dict size $gate_buffers]} {
      legalize_around [list as_placed $snapshot]
    }
    check_placement_unpadded_on_failure ECO
    puts "ECO routed repair $pass: [expr {[llength $diodes] / 2 - $far}] diodes, [dict size $gate_buffers] gate buffers,\
      $buffers buffers beside drivers, $sizes drivers sized up"

    set reroute [dict merge $reroute [changed_nets $block $snapshot]]
    destroy_wires [dict values $reroute]
    route_global
    route_detailed
  }
}

# The first round has no antenna repair. After its routing on route-8e, 99 nets broke the rule, and the
# repair's 388 diodes left detailed routing stuck at 110 violations for 20 iterations (run eco-15).
source $::env(RASTERIZER_ROOT)/flow/detail_route_done.tcl
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

restore_names $renamed
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
