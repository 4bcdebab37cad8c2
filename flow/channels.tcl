# Accumulator buffers into their bank channels and the coverage output slice into its corner, after global
# placement. Legalization follows in detailed placement. Fences are not used because the global placer
# misjudges the density of a region when fixed macros cover most of the die (GPL-0302).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(5.0 * $dbu)}]
set stale {}

# Moves the unfixed cells whose names start with the prefix into the box, and notes the placer's buffers on
# their nets. Along each axis the cells keep their order: a group that fits is shifted in, and a wider one
# is scaled down to the box, so that legalization has no pile to undo.
proc gather {prefix x0 y0 x1 y1} {
    upvar stale stale
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [$inst getName]] == 0 && [$inst getPlacementStatus] in {PLACED NONE}} {
            lappend cells $inst
        }
    }
    if {![llength $cells]} {
        return 0
    }
    set xs [lsort -integer [lmap inst $cells {lindex [$inst getLocation] 0}]]
    set ys [lsort -integer [lmap inst $cells {lindex [$inst getLocation] 1}]]
    set widest [tcl::mathfunc::max {*}[lmap inst $cells {[$inst getMaster] getWidth}]]
    set tallest [tcl::mathfunc::max {*}[lmap inst $cells {[$inst getMaster] getHeight}]]
    set axes {}
    foreach low [list [lindex $xs 0] [lindex $ys 0]] high [list [lindex $xs end] [lindex $ys end]] \
            box_low [list $x0 $y0] box_high [list [expr {$x1 - $widest}] [expr {$y1 - $tallest}]] {
        set scale [expr {$high > $low ? min(1.0, double($box_high - $box_low) / ($high - $low)) : 1.0}]
        set shift [expr {min(max($low, $box_low), $box_high - round(($high - $low) * $scale))}]
        lappend axes $low $scale $shift
    }
    lassign $axes x_low x_scale x_shift y_low y_scale y_shift
    set moved 0
    set nets {}
    foreach inst $cells {
        lassign [$inst getLocation] x y
        set new_x [expr {$x_shift + round(($x - $x_low) * $x_scale)}]
        set new_y [expr {$y_shift + round(($y - $y_low) * $y_scale)}]
        if {$new_x == $x && $new_y == $y} {
            continue
        }
        $inst setLocation $new_x $new_y
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets $net
            }
        }
    }

    # Whole chains of placer buffers are followed from the moved cells' nets.
    set walked {}
    for {set i 0} {$i < [llength $nets]} {incr i} {
        set net [lindex $nets $i]
        if {$net eq "NULL" || [dict exists $walked $net]} {
            continue
        }
        dict set walked $net 1
        foreach iterm [$net getITerms] {
            set buffer [$iterm getInst]
            if {![dict exists $stale $buffer] && [regexp {(^|/)(place|wire|load_slew|max_cap|max_length)\d+$} [$buffer getName]]
                && [regexp {^sky130_fd_sc_hd__buf_\d+$} [[$buffer getMaster] getName]]} {
                dict set stale $buffer 1
                lappend nets [[$buffer findITerm A] getNet] [[$buffer findITerm X] getNet]
            }
        }
    }
    return $moved
}

# Bank channels
# The sum register of each buffer drives both the SRAM's write data, on the far side of the macro, and the
# one-cycle read-add loop against its read pins. The placer settles it between the two, which puts the
# loop's last wire across the macro, so each buffer goes into its half of the channel, beside its SRAM.
set sram_at {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"
        && [regexp {^(.*u_buffer)(\d)/u_sram/u_macro$} [$inst getName] -> bank buffer]} {
        dict set sram_at $bank $buffer [$inst getBBox]
    }
}
dict for {bank pair} $sram_at {
    set west [dict get $pair 0]
    set east [dict get $pair 1]
    set middle [expr {([$west xMax] + [$east xMin]) / 2}]
    set moved [gather ${bank}0/ [expr {[$west xMax] + $halo}] [$west yMin] $middle [$west yMax]]
    incr moved [gather ${bank}1/ $middle [$east yMin] [expr {[$east xMin] - $halo}] [$east yMax]]
    puts "Bank channel of ${bank}*: $moved cells moved beside their SRAMs"
}

# Coverage output slice
# It stays in the south-east corner beside its pins, so that its port flops and clock leaf do not move
# when the pins do.
set core [$block getCoreArea]
set corner [expr {round(250.0 * $dbu)}]
set moved [gather u_coverage_output/ [expr {[$core xMax] - $corner}] [$core yMin] [$core xMax] \
    [expr {[$core yMin] + $corner}]]
puts "Coverage output slice: $moved cells moved into the south-east corner"

# Placer buffers on those nets lie off the new routes, so each is taken out by joining its output net's
# loads to its input net, and the resizer buffers the nets again. A buffer that drives a port stays.
set removed 0
foreach buffer [dict keys $stale] {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
        continue
    }
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
}
puts "Placer buffers taken out of the moved cells' nets: $removed"
