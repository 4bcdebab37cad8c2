# Holds a placed or routed rasterizer and the flow's settings to the floorplan, size and scan targets.
# openroad -exit scripts/check_floorplan.tcl, with CHECK_ODB and CHECK_CONFIG set; exits non-zero on a miss.
# A miss whose key (floorplan_NAME, placed_cells or scan_chains) stands in signoff/pending is printed as open and
# does not fail. The last line is FLOORPLAN CHECK PASS, OPEN with the keys of the open misses, or FAIL.

# The check runs inside a catch, so that a Tcl error also ends in a verdict line
if {![info exists floorplan_check_running]} {
    set floorplan_check_running 1
    if {[catch {source [info script]} message]} {
        puts "FLOORPLAN CHECK FAIL: the check stopped ($message)"
        exit 1
    }
    exit 0
}

# Open items, by the project's own keys
source [file join [file dirname [info script]] pending_keys.tcl]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

# Flow settings, with the files that the configuration includes from its own folder
set settings {}
set configs [list $::env(CHECK_CONFIG)]
while {[llength $configs]} {
    set configs [lassign $configs name]
    set config [open $name]
    foreach line [split [read $config] "\n"] {
        if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> setting value]} {
            dict set settings $setting $value
        } elseif {[regexp {^\s*-?include\s+\$\(FLOW_DIR\)/(\S+)\s*$} $line -> included]} {
            lappend configs [file join [file dirname $name] $included]
        }
    }
    close $config
}
foreach {name wanted} {MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met4 IO_PLACER_H met3 IO_PLACER_V met2
                       SYNTH_HIERARCHICAL 1 NUM_CORES 8} {
    set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
    check floorplan_settings [expr {$value eq $wanted}] "setting $name = $value (target $wanted)"
}

# Size and utilization
# Cells are counted as the sign-off command counts them: cells in rows that have a signal pin. Fill and decap
# have none and are left out, and utilization is cells, taps and macros over the core.
set kinds {}
set areas {cell 0.0 tap 0.0 macro 0.0 filler 0.0 other 0.0}
set counts {cell 0 tap 0 macro 0 filler 0 other 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $kinds $master]} {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ni {VPB VNB}} {
                incr signals
            }
        }
        set type [$master getType]
        if {[$master isBlock] && ![string match sky130_ef_sc_hd__* [$master getName]]} {
            dict set kinds $master macro
        } elseif {[string match CORE* $type] && $signals} {
            dict set kinds $master cell
        } elseif {[string match *WELLTAP* $type]} {
            dict set kinds $master tap
        } elseif {[string match CORE* $type]} {
            dict set kinds $master filler
        } else {
            dict set kinds $master other
        }
    }
    set kind [dict get $kinds $master]
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
puts [format "      die %.2f x %.2f um, core %.0f um2, %d cells of %.0f um2, %d taps of %.0f um2, macros %.0f um2" \
    $die_width $die_height $core_area [dict get $counts cell] [dict get $areas cell] [dict get $counts tap] \
    [dict get $areas tap] [dict get $areas macro]]
puts [format "      %s, %d fill and decap cells of %.0f um2 left out" [expr {$routed ? "routed" : "not routed"}] \
    [dict get $counts filler] [dict get $areas filler]]

# The plan is the placed design (the specification, section Sizes). The band runs from 5% under it, which the
# design at global placement clears, to 18% over it, which holds the tree, repair, diodes and the next release's
# SRAM input buffers.
set planned_cells 98400
set fewest [expr {round(0.95 * $planned_cells)}]
set most [expr {round(1.18 * $planned_cells)}]
set cells [dict get $counts cell]
check placed_cells [expr {$cells >= $fewest && $cells <= $most}] \
    [format "%d standard cells (plan %d as placed, %d to %d)" $cells $planned_cells $fewest $most]
set utilization [expr {100.0 * ([dict get $areas cell] + [dict get $areas tap] + [dict get $areas macro]) / $core_area}]
if {$routed} {
    check floorplan_utilization [expr {$utilization >= 44.0 && $utilization <= 46.0}] \
        [format "utilization %.1f%% on the routed layout (45%%, within 44%% to 46%%)" $utilization]
} else {
    # A placed design has the tree and repair still to come, about 2 points of the core in run route-4b, so it is
    # held below the final bound and no more than twice that growth short of the final window.
    check floorplan_utilization [expr {$utilization >= 40.0 && $utilization <= 46.0}] \
        [format "utilization %.1f%% placed (40%% to 46%%, for 44%% to 46%% on the routed layout)" $utilization]
}
set aspect [expr {$die_width / $die_height}]
check floorplan_outline [expr {$aspect >= 4.0 && $aspect <= 5.0}] [format "aspect ratio %.2f (4 to 5)" $aspect]
set die_area [expr {$die_width * $die_height}]
check floorplan_outline [expr {$die_area <= 7500000.0}] [format "die area %.0f um2 (at most 7500000)" $die_area]

# Macro row
set sram_at {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"
        && [regexp {bank\\?\[(\d+)\\?\]\.u_accumulator_bank/u_buffer(\d)/} [$inst getName] -> bank buffer]} {
        dict set sram_at $bank $buffer $inst
    }
}
set srams 0
dict for {bank pair} $sram_at {
    incr srams [dict size $pair]
}
check floorplan_macros [expr {[dict size $sram_at] == 4 && $srams == 8}] "$srams of 8 SRAMs found by bank and buffer"
set row_y {}
set previous_x 0
set row_top_y [[[dict get $sram_at 0 0] getBBox] yMin]
dict for {bank pair} [lsort -stride 2 -integer $sram_at] {
    foreach buffer {0 1} {
        set inst [dict get $pair $buffer]
        set box [$inst getBBox]
        lappend row_y [$box yMin]
        # the read port faces the bank channel and the write port faces away from it
        set read_x [[[$inst findITerm dout1\[0\]] getBBox] xCenter]
        set write_x [[[$inst findITerm din0\[0\]] getBBox] xCenter]
        set write_clock_y [[[$inst findITerm clk0] getBBox] yCenter]
        set inward [expr {$buffer == 0 ? $read_x > $write_x : $read_x < $write_x}]
        set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
        check floorplan_macros [expr {$inward && $write_clock_y > $middle_y && [$box getDX] < [$box getDY]}] \
            "bank $bank buffer $buffer: [$inst getOrient], read port toward the channel, write controls on top"
        check floorplan_macros [expr {[$box xMin] > $previous_x}] "bank $bank buffer $buffer in order from the west"
        set previous_x [$box xMin]
    }
    set channel [expr {([[[dict get $pair 1] getBBox] xMin] - [[[dict get $pair 0] getBBox] xMax]) / double($dbu)}]
    check floorplan_macros [expr {abs($channel - 220.0) <= 1.0}] [format "bank %d channel %.2f um (220)" $bank $channel]
    if {$bank > 0} {
        set gap [expr {([[[dict get $pair 0] getBBox] xMin] - $last_x) / double($dbu)}]
        check floorplan_macros [expr {abs($gap - 100.0) <= 1.0}] [format "gap before bank %d %.2f um (100)" $bank $gap]
        # Rows in the columns beside both macros' write pins
        set gap_rows 0
        foreach row [$block getRows] {
            set r [$row getBBox]
            if {[$r xMin] >= $last_x && [$r xMax] <= [[[dict get $pair 0] getBBox] xMin] && [$r yMax] > $row_top_y} {
                incr gap_rows
            }
        }
        check floorplan_keepouts [expr {$gap_rows >= 200}] \
            [format "%d row segments in the gap before bank %d beside the SRAMs (at least 200)" $gap_rows $bank]
    }
    set last_x [[[dict get $pair 1] getBBox] xMax]
}
check floorplan_macros [expr {[llength [lsort -unique $row_y]] == 1}] "SRAMs in one row"
set bottom [expr {([lindex $row_y 0] - [$core yMin]) / double($dbu)}]
check floorplan_macros [expr {$bottom >= 25.0 && $bottom <= 40.0}] [format "row %.2f um above the core edge (about 30)" $bottom]
set west [expr {[[[dict get $sram_at 0 0] getBBox] xMin] / double($dbu)}]
check floorplan_macros [expr {abs($west - 640.0) <= 1.0}] [format "row starts at x = %.2f um (640)" $west]
set east [expr {([$core xMax] - $last_x) / double($dbu)}]
check floorplan_macros [expr {$east >= 600.0}] [format "east end free of macros for %.2f um (at least 600)" $east]

# Keep-outs
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
check floorplan_keepouts [expr {$soft >= 11}] "$soft soft blockages (3 bank gaps and 8 strips below the SRAMs)"
set row_clashes 0
dict for {bank pair} $sram_at {
    foreach inst [dict values $pair] {
        set box [$inst getBBox]
        foreach row [$block getRows] {
            set r [$row getBBox]
            if {[$r xMin] < [$box xMax] && [$box xMin] < [$r xMax] && [$r yMin] < [$box yMax] && [$box yMin] < [$r yMax]} {
                incr row_clashes
            }
        }
    }
}
check floorplan_keepouts [expr {$row_clashes == 0}] "$row_clashes rows under the SRAMs"

# Every SRAM input but the clocks driven from a cell within 50 um of its pin
set inputs 0
set far {}
dict for {bank pair} $sram_at {
    foreach inst [dict values $pair] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {clk0 clk1}} {
                continue
            }
            incr inputs
            set net [$iterm getNet]
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver eq "NULL"} {
                lappend far "[[$iterm getMTerm] getName] undriven"
                continue
            }
            set pin [$iterm getBBox]
            set cell [[$driver getInst] getBBox]
            set dx [expr {max(0, max([$cell xMin] - [$pin xMax], [$pin xMin] - [$cell xMax]))}]
            set dy [expr {max(0, max([$cell yMin] - [$pin yMax], [$pin yMin] - [$cell yMax]))}]
            if {($dx + $dy) / double($dbu) > 50.0} {
                lappend far [format "%s %.0f um" [[$iterm getMTerm] getName] [expr {($dx + $dy) / double($dbu)}]]
            }
        }
    }
}
check floorplan_sram_inputs [expr {$inputs == 456 && [llength $far] == 0}] \
    "[expr {$inputs - [llength $far]}] of $inputs SRAM inputs driven from a cell within 50 um (456 in all)[expr {[llength $far] ? ": [lrange $far 0 4]" : ""}]"

# The coverage output slice in the south-east corner
set sum_x 0.0
set sum_y 0.0
set slice 0
foreach inst [$block getInsts] {
    if {[string match "*u_coverage_output/*" [$inst getName]]} {
        set sum_x [expr {$sum_x + [[$inst getBBox] xMin]}]
        set sum_y [expr {$sum_y + [[$inst getBBox] yMin]}]
        incr slice
    }
}
if {$slice} {
    set slice_x [expr {([$core xMax] - $sum_x / $slice) / $dbu}]
    set slice_y [expr {($sum_y / $slice - [$core yMin]) / $dbu}]
    check floorplan_slice [expr {$slice_x <= 600.0 && $slice_y <= 500.0}] \
        [format "coverage output slice, %d cells, %.0f um from the east edge and %.0f um up" $slice $slice_x $slice_y]
} else {
    check floorplan_slice 0 "coverage output slice: no cells found"
}

# Coverage port buffers beside their pins
set farthest 0.0
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {![string match cov_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set pin [$bterm getBBox]
    foreach iterm [[$bterm getNet] getITerms] {
        if {![regexp {^(input|output)\d+$} [[$iterm getInst] getName]]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set farthest [expr {max($farthest, (abs($x - [$pin xMin]) + abs($y - [$pin yMin])) / double($dbu))}]
        incr port_buffers
    }
}
check floorplan_slice [expr {$farthest <= 100.0}] \
    [format "%d coverage port buffers, the farthest %.0f um from its pin (at most 100)" $port_buffers $farthest]

# Resolve in its own region at the east end, apart from the buffers on its long nets
source [file join [file dirname [info script]] .. flow resolve_region.tcl]
lassign [resolve_region $block] region_x0 region_y0 region_x1 region_y1
# Legalization puts cells in whole rows, so the region runs to the edges of the rows that it cuts.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set region_y0 [expr {[$core yMin] + ($region_y0 - [$core yMin]) / $row_height * $row_height}]
set region_y1 [expr {[$core yMin] + ($region_y1 - [$core yMin] + $row_height - 1) / $row_height * $row_height}]
set resolve_cells 0
set outside 0
set worst_distance 0
set worst_cell ""
foreach inst [$block getInsts] {
    if {![resolve_member $inst]} {
        continue
    }
    incr resolve_cells
    set box [$inst getBBox]
    set dx [expr {max(0, $region_x0 - [$box xMin], [$box xMax] - $region_x1)}]
    set dy [expr {max(0, $region_y0 - [$box yMin], [$box yMax] - $region_y1)}]
    if {$dx + $dy > 0} {
        incr outside
        if {$dx + $dy > $worst_distance} {
            set worst_distance [expr {$dx + $dy}]
            set worst_cell [$inst getName]
        }
    }
}
check floorplan_resolve [expr {$resolve_cells > 0 && $outside == 0}] \
    [format "%d of %d resolve cells outside its region (x %.0f to %.0f um, y %.0f to %.0f um)%s" $outside $resolve_cells \
        [expr {$region_x0 / double($dbu)}] [expr {$region_x1 / double($dbu)}] [expr {$region_y0 / double($dbu)}] \
        [expr {$region_y1 / double($dbu)}] \
        [expr {$outside ? [format ", worst %s %.0f um out" $worst_cell [expr {$worst_distance / double($dbu)}]] : ""}]]

# Pins by interface
# Every port bit of the top module's RTL must have a pin on its side, and no other pin may exist.
set expected {}
set rtl [expr {[info exists ::env(CHECK_RTL)] ? $::env(CHECK_RTL) : "rtl/rasterizer.sv"}]
set file [open $rtl]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(?:input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$} $line -> high low port]} {
        if {$high eq ""} {
            dict set expected $port 1
        } else {
            for {set bit $low} {$bit <= $high} {incr bit} {
                dict set expected "$port\[$bit\]" 1
            }
        }
    }
}
close $file
# Revision B puts the coverage bus on the eastmost 600 um of the south edge (CHECK_COVERAGE_EDGE=south)
set coverage_edge east
if {[info exists ::env(CHECK_COVERAGE_EDGE)] && $::env(CHECK_COVERAGE_EDGE) ne ""} {
    set coverage_edge $::env(CHECK_COVERAGE_EDGE)
}
set sides {}
set found {}
set coverage_at {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    dict set found $name 1
    set boxes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ni {NONE UNPLACED}} {
            lappend boxes {*}[$bpin getBoxes]
        }
    }
    if {[llength $boxes]} {
        set box [$bterm getBBox]
        set layer [[[lindex $boxes 0] getTechLayer] getName]
        set x [expr {[$box xCenter] / double($dbu)}]
        set y [expr {[$box yCenter] / double($dbu)}]
        if {[$box yMax] == [$die yMax]} {
            set side north
        } elseif {[$box yMin] == [$die yMin]} {
            set side south
        } elseif {[$box xMin] == [$die xMin]} {
            set side west
        } elseif {[$box xMax] == [$die xMax]} {
            set side east
        } else {
            set side inside
        }
    } else {
        lassign {unplaced none 0.0 0.0} side layer x y
    }
    switch -glob $name {
        seg_* {set ok [expr {$side eq "north" && $x >= 300.0 && $x <= 2400.0}]; set group segment}
        clk {set ok [expr {$side eq "north" && abs($x - $die_width / 2) <= 100.0}]; set group clock}
        cov_* {
            if {$coverage_edge eq "south"} {
                set ok [expr {$side eq "south" && $x >= $die_width - 600.0}]
            } else {
                set ok [expr {$side eq "east" && $y <= $die_height / 2}]
            }
            set group coverage
            dict set coverage_at $name [expr {$coverage_edge eq "south" ? $x : -$y}]
        }
        s_axi_* - aclk - rst_n - aresetn - irq - scan_* - test_mode {set ok [expr {$side eq "west"}]; set group control}
        default {set ok 0; set group unknown}
    }
    set ok [expr {$ok && [dict exists $expected $name]}]
    set layer_ok [expr {$side in {north south} ? $layer eq "met2" : $layer eq "met3"}]
    dict lappend sides "$group [expr {$ok && $layer_ok ? "in place" : "MISPLACED"}]" "$name ($side $layer [format %.1f,%.1f $x $y])"
}
dict for {key names} $sides {
    check floorplan_pins [string match "*in place" $key] "[llength $names] $key pins: [lrange $names 0 2][expr {[llength $names] > 3 ? " ..." : ""}]"
}
# Coverage order: valid, ready, then data from bit 0, north to south on the east edge, west to east on the south
set coverage_order [list cov_valid cov_ready]
for {set bit 0} {$bit < 32} {incr bit} {
    lappend coverage_order "cov_data\[$bit\]"
}
set previous {}
set out_of_order {}
foreach port $coverage_order {
    if {![dict exists $coverage_at $port]} {
        lappend out_of_order "$port (no pin)"
        continue
    }
    set at [dict get $coverage_at $port]
    if {$previous ne {} && $at <= $previous} {
        lappend out_of_order $port
    }
    set previous $at
}
check floorplan_pins [expr {[llength $out_of_order] == 0}] \
    "coverage pins in order on the $coverage_edge edge, [llength $out_of_order] out of order [lrange $out_of_order 0 2]"

set missing {}
foreach port [lsort [dict keys $expected]] {
    if {![dict exists $found $port]} {
        lappend missing $port
    }
}
check floorplan_pins [expr {[dict size $expected] > 0 && ![llength $missing]}] \
    "[dict size $found] pins for [dict size $expected] port bits of [file tail $rtl], [llength $missing] without a pin[expr {[llength $missing] ? ": [lrange $missing 0 2]" : ""}]"

# Supply grid on met1, met4 and met5 only, vias and their landing pads aside
set layers {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && max([$wire getDX], [$wire getDY]) > 10 * $dbu} {
                dict incr layers [[$wire getTechLayer] getName]
            }
        }
    }
}
check floorplan_grid [expr {[lsort [dict keys $layers]] eq {met1 met4 met5}}] "grid layers [lsort [dict keys $layers]] (met1 met4 met5)"

# Scan: every flop a scan flop, every clock gate the kit's test-enabled cell, no other latch
set flops 0
set plain {}
set gates 0
set latches {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(s?)e?df} $master -> scan]} {
        incr flops
        if {$scan ne "s"} {
            lappend plain "[$inst getName] ($master)"
        }
    } elseif {[string match sky130_fd_sc_hd__sdlclkp_* $master]} {
        incr gates
    } elseif {[regexp {^sky130_fd_sc_hd__(dlx|dlr|dlclkp)} $master]} {
        lappend latches "[$inst getName] ($master)"
    }
}
check floorplan_scan [expr {$flops > 0 && [llength $plain] == 0}] "$flops flops, [llength $plain] without scan [lrange $plain 0 2]"
check floorplan_scan [expr {$gates > 0}] "$gates clock gates sky130_fd_sc_hd__sdlclkp"
check floorplan_scan [expr {[llength $latches] == 0}] "[llength $latches] other latches [lrange $latches 0 2]"

# Scan chains as stitched, from the list written beside the database
set chains_file [file join [file dirname $::env(CHECK_ODB)] scan_chains.txt]
if {[info exists ::env(CHECK_CHAINS)]} {
    set chains_file $::env(CHECK_CHAINS)
}
set chain_lengths {}
set chain_clocks {}
set unreadable {}
if {[catch {open $chains_file} file]} {
    check scan_chains 0 "no chain list at $chains_file"
} else {
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {[regexp {^\s*(\d+)\s+(\S+)\s+(\d+)(\s|$)} $line -> chain clock length] && ![dict exists $chain_lengths $chain]} {
            dict set chain_lengths $chain $length
            dict lappend chain_clocks $clock $chain
        } else {
            lappend unreadable [string range $line 0 60]
        }
    }
    close $file
    check scan_chains [expr {![llength $unreadable]}] \
        "[llength $unreadable] unreadable lines in $chains_file [lrange $unreadable 0 0]"
}
set chain_numbers [lsort -integer [dict keys $chain_lengths]]
check scan_chains [expr {$chain_numbers eq {0 1 2 3 4 5 6 7}}] "[llength $chain_numbers] chains: $chain_numbers (0 to 7)"
set longest 0
set chained 0
dict for {clock chains} $chain_clocks {
    set lengths [lsort -integer [lmap chain $chains {dict get $chain_lengths $chain}]]
    set spread [expr {[lindex $lengths end] - [lindex $lengths 0]}]
    check scan_chains [expr {$clock in {clk aclk} && $spread <= 1}] \
        "chains $chains on $clock: [lindex $lengths 0] to [lindex $lengths end] flops (clk or aclk, within 1)"
    set longest [expr {max($longest, [lindex $lengths end])}]
    incr chained [tcl::mathop::+ {*}$lengths]
}
check scan_chains [expr {$longest > 0 && $longest <= 1600}] "longest chain $longest flops (at most 1600, 64 us at 25 MHz)"
check scan_chains [expr {$chained == $flops}] "$chained flops on the chains, $flops in the design"

check_verdict "FLOORPLAN CHECK FAIL: %count misses (%keys)" "FLOORPLAN CHECK OPEN:" "FLOORPLAN CHECK PASS: every target met"
