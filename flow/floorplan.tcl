# Die, core and macro row of the rasterizer strip

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.46
set row_height 2.72

# Core size
# The core is sized from the netlist's own cell area and the growth that scan, taps, the tree, repair and
# routing gave on the first routed layout (run route-4b: 680,908 um2 of synthesized cells became 940,925 um2,
# plus 61,673 um2 of taps), so that the final layout lands at 45% with the SRAMs.
set growth [expr {940925.0 / 680908.0}]
set tap_area 61673.0
set utilization 0.45
set strip_height 1240.0
set sram_master [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set sram_width [expr {[$sram_master getHeight] / double($dbu)}]
set sram_height [expr {[$sram_master getWidth] / double($dbu)}]

set macros {}
set netlist_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master eq $sram_master} {
        lappend macros $inst
    } elseif {![$master isBlock]} {
        set netlist_area [expr {$netlist_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set macro_area [expr {[llength $macros] * $sram_width * $sram_height}]
set final_cell_area [expr {$netlist_area * $growth + $tap_area}]
set core_area [expr {($final_cell_area + $macro_area) / $utilization}]

set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set rows [expr {int(floor(($strip_height - 2 * $margin_y) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set aspect [expr {$die_width / $strip_height}]

puts "Floorplan derivation"
puts [format "  netlist cells                %10.0f um2, grown by %.3f" $netlist_area $growth]
puts [format "  final cells and taps         %10.0f um2" $final_cell_area]
puts [format "  %d SRAMs of %.2f x %.2f um  %10.0f um2" [llength $macros] $sram_width $sram_height $macro_area]
puts [format "  core at %.0f%% utilization     %10.0f um2" [expr {100 * $utilization}] $core_area]
puts [format "  strip height %.2f um: %d rows, core height %.2f um" $strip_height $rows $core_height]
puts [format "  core width %.2f um, die %.2f x %.2f um, aspect ratio %.2f" $core_width $die_width $strip_height $aspect]
if {$aspect < 4.0 || $aspect > 5.0} {
    utl::error FLW 901 "aspect ratio $aspect is outside 4:1 to 5:1"
}
if {$die_width * $strip_height > 7500000.0} {
    utl::error FLW 904 "die area [expr {$die_width * $strip_height}] um2 is over 7,500,000 um2"
}

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set ::env(DIE_AREA) "0 0 $die_width $strip_height"
set ::env(CORE_AREA) "$core_x0 $core_y0 $core_x1 $core_y1"

# Macro row
# Each bank's buffer 0 stands west of its channel and buffer 1 east of it. In R270 the LEF's port 1 edge
# (dout1) faces east and its port 0 edge (din0, dout0) west, with the port 0 controls on top and the read
# controls at the bottom. MYR90 is its mirror image.
# Channel and gap widths are derived in the specification's Floorplan section. The row starts far enough
# east that segment input and edge setup fit under their pins, and leaves the east end to resolve, the
# output slice and the coverage pins.
set west_space 640.0
set channel 220.0
set bank_gap 100.0
set bottom_space 30.0
set bank_pitch [expr {2 * $sram_width + $channel + $bank_gap}]
set orientation {0 R270 1 MYR90}

# The row's height puts the centres of the macros' side pins on met3 tracks (0.34 um plus a multiple of
# 0.68 um), where a met3 wire into a pin stays inside it, and the top edge 0.6 to 1.2 um above a boundary of
# the global router's 6.9 um cells, so that the cells along the top edge keep their tracks for the pins there.
# With the side pins 0.11 um off the tracks, detailed routing stalled at 743 violations at those pins (run
# route-6); with the top edge 6.45 um above a boundary, global routing overflowed along it (run place-15).
set met3_offset 0.34
set met3_pitch 0.68
set gcell 6.9
set probe [lindex $macros 0]
$probe setOrient R270
$probe setLocation 0 0
set side_pin [$probe findITerm {dout1[0]}]
set pin_offset [expr {([[$side_pin getBBox] yMin] + [[$side_pin getBBox] yMax]) / 2.0 / $dbu}]
set macro_y [expr {$met3_offset + $met3_pitch * ceil(($core_y0 + $bottom_space + $pin_offset - $met3_offset) / $met3_pitch)
                   - $pin_offset}]
while {[set above [expr {fmod($macro_y + $sram_height, $gcell)}]] < 0.6 || $above > 1.2} {
    set macro_y [expr {$macro_y + $met3_pitch}]
}
set macro_y [expr {round($macro_y * $dbu) / double($dbu)}]

# The side pins are also met4 shapes, 1.06 um deep from the macro's edge. Every macro is placed at the same
# phase against the 0.92 um met4 pitch, the one that puts a track 0.18 um outwards of each side pin's centre,
# so that one met4 track grid can serve all eight: detailed routing lays that grid 0.12 um inside the west
# edges (flow/sram_pin_tracks.tcl). The offset alone did not let the router reach the pins (run route-8c).
set met4_offset 0.46
set met4_pitch 0.92
proc side_pin_met4_offset {inst dbu met4_offset met4_pitch} {
    # The larger distance, over the two side pins, from the pin's centre outwards to the next met4 track.
    set macro_box [$inst getBBox]
    set macro_centre [expr {([$macro_box xMin] + [$macro_box xMax]) / 2.0 / $dbu}]
    set worst 0.0
    foreach pin {{dout1[0]} {din0[0]}} {
        set box [[$inst findITerm $pin] getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set outward [expr {$centre > $macro_centre ? 1.0 : -1.0}]
        # Distance outwards from the centre to the next track.
        set track [expr {$met4_offset + $met4_pitch * ceil(($centre - $met4_offset - 1e-6) / $met4_pitch)}]
        if {$outward < 0} {
            set track [expr {$met4_offset + $met4_pitch * floor(($centre - $met4_offset + 1e-6) / $met4_pitch)}]
        }
        set distance [expr {abs($track - $centre)}]
        if {$distance > $worst} {
            set worst $distance
        }
    }
    return $worst
}
set sram_at {}
foreach inst $macros {
    if {![regexp {bank\\?\[(\d+)\\?\]\.u_accumulator_bank/u_buffer(\d)/} [$inst getName] -> bank buffer]} {
        utl::error FLW 902 "SRAM [$inst getName] is not in a bank buffer"
    }
    set x [expr {$west_space + $bank * $bank_pitch + $buffer * ($sram_width + $channel)}]
    set x [expr {$core_x0 + $site_width * round(($x - $core_x0) / $site_width)}]
    $inst setOrient [dict get $orientation $buffer]
    # In x, the first position east of the site grid point at which both side pins' centres lie within
    # 0.185 um of a met4 track, the track on the pin's outer half (see the met4 rule above).
    set best {}
    for {set step 0} {$step < 184} {incr step} {
        set try [expr {$x + 0.005 * $step}]
        $inst setLocation [expr {round($try * $dbu)}] [expr {round($macro_y * $dbu)}]
        set worst [side_pin_met4_offset $inst $dbu $met4_offset $met4_pitch]
        if {$best eq {} || $worst < [lindex $best 1] - 1e-6} {
            set best [list $try $worst]
        }
    }
    set x [lindex $best 0]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($macro_y * $dbu)}]
    $inst setPlacementStatus FIRM
    dict set sram_at $bank $buffer $inst
    foreach pin {{dout1[0]} {din0[0]}} {
        set box [[$inst findITerm $pin] getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set phase [expr {fmod($centre - $met3_offset + 1e-4, $met3_pitch)}]
        if {$phase > 2e-3} {
            utl::error FLW 905 "[$inst getName] pin $pin centre $centre um is off the met3 tracks by $phase um"
        }
    }
    if {[lindex $best 1] > 0.19} {
        utl::error FLW 906 "[$inst getName] side pins lie [lindex $best 1] um from their met4 tracks"
    }
    puts [format "  %-52s %-6s at (%.2f, %.2f)" [$inst getName] [$inst getOrient] $x $macro_y]
}
set east_free [expr {$core_x1 - [[[dict get $sram_at 3 1] getBBox] xMax] / double($dbu)}]
puts [format "  macro row from x = %.2f, bottoms %.2f um above the core, %.2f um free at the east end" \
    $west_space [expr {$macro_y - $core_y0}] $east_free]
if {$east_free < 600.0} {
    utl::error FLW 903 "only $east_free um are free of macros at the east end"
}
