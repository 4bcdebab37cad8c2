# Clock gates copied next to their loads, before the tree
# A gate of the RTL can clock a thousand flops across a millimetre, and a tree that reaches its clock pin reaches
# it a whole branch before its flops. Each gate is therefore copied once for every group of at most ten flops
# within 80 um (half perimeter), placed at the group's centre, and each copy drives its group directly. Ten flops
# and their wire (about 0.04 pF) keep the clock pins under 150 ps of slew at typical from a sdlclkp_4, which a
# leaf buffer behind the copy did in release 1.0 at the cost of a stage. The copies share the enable and test
# pins of the original, which is upsized to the same drive.
set clone_limit 10
set clone_reach [expr {round(80.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]

# Median cuts along the longer side until each group is small and close enough
proc sink_groups {sinks limit reach} {
  set xs [lmap sink $sinks {lindex [$sink getAvgXY] 1}]
  set ys [lmap sink $sinks {lindex [$sink getAvgXY] 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $limit && $dx + $dy <= $reach)} {
    return [list $sinks]
  }
  set keys [expr {$dx >= $dy ? $xs : $ys}]
  set order [lsort -integer -indices $keys]
  set groups [expr {max(2, int(ceil([llength $sinks] / double($limit))))}]
  set cut [expr {int(ceil($groups / 2.0)) * [llength $sinks] / $groups}]
  set first [lmap i [lrange $order 0 [expr {$cut - 1}]] {lindex $sinks $i}]
  set second [lmap i [lrange $order $cut end] {lindex $sinks $i}]
  return [concat [sink_groups $first $limit $reach] [sink_groups $second $limit $reach]]
}

proc group_centre {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    lassign [lrange [$sink getAvgXY] 1 2] sx sy
    set x [expr {$x + $sx}]
    set y [expr {$y + $sy}]
  }
  return [list [expr {round($x / [llength $sinks])}] [expr {round($y / [llength $sinks])}]]
}

# Above the macro's top edge, at the corner on the side of its read port's clock pin (clk1)
proc macro_corner {iterm} {
  set macro [$iterm getInst]
  set box [$macro getBBox]
  set pin_x [lindex [[$macro findITerm clk1] getAvgXY] 1]
  set margin [expr {round(5.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set x [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? [$box xMax] + $margin : [$box xMin] - $margin}]
  return [list $x [expr {[$box yMax] + $margin}]]
}

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set pin_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set pin_reach [expr {round(50.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]

source $::env(RASTERIZER_ROOT)/flow/macro_pin_location.tcl
set gates [lmap inst [$block getInsts] {if {[$inst findITerm GCLK] eq "NULL"} continue; set inst}]
set clones 0
set gate_copies {}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
  $gate swapMaster $gate_master

  # SRAM clock pins stay behind the RTL's own gate, since behind a copy sign-off's comparison with the RTL
  # cannot match the SRAM's clock (run route-3). The two pins lie at opposite corners of the macro, about
  # 1,000 um apart around it, so the gate stands above the macro's top corner on the channel side and drives
  # one clock buffer for each pin beside it, and each buffer drives its own wire to its pin. One leaf between
  # the two pins gave them 763 ps of slew at typical (run route-4b), and a leaf at each pin behind a gate
  # between them loaded the gate with 240 fF (run cts-7).
  set macro_pins [lmap iterm $sinks {if {![[[$iterm getInst] getMaster] isBlock]} continue; set iterm}]
  set flop_pins [lmap iterm $sinks {if {[[[$iterm getInst] getMaster] isBlock]} continue; set iterm}]
  set groups [lmap iterm $macro_pins {list $iterm}]
  if {[llength $flop_pins]} {
    lappend groups {*}[sink_groups $flop_pins $clone_limit $clone_reach]
  }
  set own_groups [expr {max(1, [llength $macro_pins])}]

  set index 0
  foreach group $groups {
    if {$index < $own_groups} {
      set copy $gate
      set net $gated
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_clone$index"]
      $copy setPlacementStatus PLACED
      foreach pin {GATE SCE CLK} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_clone$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      incr clones
    }
    dict lappend gate_copies $gate $copy
    lassign [group_centre $group] x y
    if {$index < $own_groups && [llength $macro_pins]} {
      lassign [macro_corner [lindex $macro_pins 0]] x y
    }
    $copy setLocation $x $y

    # Each SRAM pin gets a clock buffer beside the gate, which drives the pin's own wire
    if {$index < [llength $macro_pins]} {
      set leaf [odb::dbInst_create $block $leaf_master "[$gate getName]_leaf$index"]
      $leaf setLocation $x $y
      $leaf setPlacementStatus PLACED
      set leaf_net [odb::dbNet_create $block "[$gated getName]_leaf$index"]
      $leaf_net setSigType CLOCK
      [$leaf findITerm A] connect $net
      [$leaf findITerm X] connect $leaf_net
      set net $leaf_net

      # A pin down the macro's side gets a buffer of its own beside it, so that the long wire ends on a cell.
      # Driven from the corner, clk1 took 650 um of met4 down the channel side, broke the antenna ratio and had
      # 0.2 ns of slew at typical (release 1.0). The top edge's clk0 is reached along the top on met3.
      set pin [lindex $group 0]
      lassign [lrange [$pin getAvgXY] 1 2] pin_x pin_y
      if {[macro_pin_side $pin] in {west east} && abs($pin_x - $x) + abs($pin_y - $y) > $pin_reach} {
        lassign [beside_macro_pin $pin $pin_master] px py
        set pin_buffer [odb::dbInst_create $block $pin_master "[$gate getName]_pin$index"]
        $pin_buffer setLocation $px $py
        $pin_buffer setPlacementStatus PLACED
        set pin_net [odb::dbNet_create $block "[$gated getName]_pin$index"]
        $pin_net setSigType CLOCK
        [$pin_buffer findITerm A] connect $net
        [$pin_buffer findITerm X] connect $pin_net
        set net $pin_net
      }
    }
    foreach sink $group {
      $sink disconnect
      $sink connect $net
    }
    incr index
  }
}

# The copies of a gate share its enable, which reached dispatch's slot[3] copies through eleven repair buffers in
# series (4.85 ns, the design review's H2) and the crossbar's stage gate copies at -0.8 ns in the ECO's setup
# repair (eco-46). A gate with more than one instance therefore gets a buf_4 for each group of at most twelve of
# its instances within 250 um, at the group's centre, and the enable reaches each group through its buffer. The
# buffer is named apart from its net, since sign-off's parasitics left 559 such nets unread when the two names
# were the same (route-s14a's first build, as for the tree's cells on route-13).
set enable_limit 12
set enable_reach [expr {round(250.0 * [$block getDbUnitsPerMicron])}]
set enable_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set enable_buffers 0
foreach gate $gates {
  set enable [[$gate findITerm GATE] getNet]
  if {$enable eq "NULL"} {
    continue
  }
  set pins {}
  foreach copy [dict get $gate_copies $gate] {
    if {[$copy findITerm GATE] ni $pins} {
      lappend pins [$copy findITerm GATE]
    }
  }
  if {[llength $pins] < 2} {
    continue
  }
  set group_index 0
  foreach group [sink_groups $pins $enable_limit $enable_reach] {
    lassign [group_centre $group] x y
    set buffer [odb::dbInst_create $block $enable_master "[$gate getName]_enable${group_index}_buffer"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "[$gate getName]_enable$group_index"]
    [$buffer findITerm A] connect $enable
    [$buffer findITerm X] connect $net
    foreach pin $group {
      $pin disconnect
      $pin connect $net
    }
    incr group_index
    incr enable_buffers
  }
}
global_connect
puts "Clock gates: [llength $gates], copies added: $clones, enable buffers: $enable_buffers"
