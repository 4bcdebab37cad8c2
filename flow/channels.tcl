# Accumulator buffers into their bank channels, the coverage output slice into its corner and resolve into its
# region, after global placement. Legalization follows in detailed placement. Fences are not used because the
# global placer misjudges the density of a region when fixed macros cover most of the die (GPL-0302).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(5.0 * $dbu)}]
set stale {}

# Moves the unfixed cells whose names start with the prefix into the box, and notes the placer's buffers on
# their nets. The cells take the box's whole width and as much of its height as the local density needs,
# centred where the placer left them. They are cut by height into strips of equal count, about four rows
# each, and spread by rank across each strip, so they keep their order and every strip is equally full. In
# run route-4b the cells were only shifted or squeezed into the box, and a 25 um bin of bank 0's channel held
# 103% of its area in cells. Spreading each axis by rank alone kept the placer's clusters, and left a bin at
# 100% (run place-12).
set local_density 0.30

proc spread_positions {positions low high} {
    set order [lsort -integer -indices $positions]
    set count [llength $positions]
    set result [lrepeat $count 0]
    set rank 0
    foreach index $order {
        lset result $index [expr {round($low + ($high - $low) * ($rank + 0.5) / $count)}]
        incr rank
    }
    return $result
}

proc gather {prefix x0 y0 x1 y1} {
    upvar stale stale
    upvar local_density local_density
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [$inst getName]] == 0 && [$inst getPlacementStatus] in {PLACED NONE}} {
            lappend cells $inst
        }
    }
    if {![llength $cells]} {
        return 0
    }
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set widest [tcl::mathfunc::max {*}[lmap inst $cells {[$inst getMaster] getWidth}]]
    set tallest [tcl::mathfunc::max {*}[lmap inst $cells {[$inst getMaster] getHeight}]]
    set xs [lmap inst $cells {lindex [$inst getLocation] 0}]
    set ys [lmap inst $cells {lindex [$inst getLocation] 1}]

    set height [expr {min($y1 - $y0, round($area / $local_density / ($x1 - $x0)))}]
    set centre [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    set bottom [expr {min(max($centre - $height / 2, $y0), $y1 - $height)}]
    set strip_height [expr {4 * $tallest}]
    set strips [expr {max(1, $height / $strip_height)}]
    set by_height [lsort -integer -indices $ys]
    set new_xs [lrepeat [llength $cells] 0]
    set new_ys [lrepeat [llength $cells] 0]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * [llength $cells] / $strips}]
        set last [expr {($strip + 1) * [llength $cells] / $strips - 1}]
        set members [lrange $by_height $first $last]
        set strip_low [expr {$bottom + $strip * $strip_height}]
        set strip_xs [spread_positions [lmap index $members {lindex $xs $index}] $x0 [expr {$x1 - $widest}]]
        set strip_ys [spread_positions [lmap index $members {lindex $ys $index}] $strip_low \
            [expr {$strip_low + $strip_height - $tallest}]]
        foreach index $members new_x $strip_xs new_y $strip_ys {
            lset new_xs $index $new_x
            lset new_ys $index $new_y
        }
    }
    set moved 0
    set nets {}
    foreach inst $cells new_x $new_xs new_y $new_ys {
        lassign [$inst getLocation] x y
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

    note_stale $nets
    return $moved
}

# Whole chains of placer buffers are followed from the moved cells' nets.
proc note_stale {nets} {
    upvar stale stale
    set walked {}
    for {set i 0} {$i < [llength $nets]} {incr i} {
        set net [lindex $nets $i]
        if {$net eq "NULL" || [dict exists $walked $net]} {
            continue
        }
        dict set walked $net 1
        foreach iterm [$net getITerms] {
            set buffer [$iterm getInst]
            if {[placer_buffer $buffer] && ![dict exists $stale $buffer]} {
                dict set stale $buffer 1
                lappend nets [[$buffer findITerm A] getNet] [[$buffer findITerm X] getNet]
            }
        }
    }
}

proc placer_buffer {inst} {
    return [expr {[regexp {(^|/)(place|wire|load_slew|max_cap|max_length)\d+$} [$inst getName]]
                  && [regexp {^sky130_fd_sc_hd__buf_\d+$} [[$inst getMaster] getName]]}]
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

# Resolve
# The placer follows resolve's pins and spreads its columns with their banks: in eco-44 the cover stage's
# column_offset[0] lay over 2.6 mm of the strip and its coverage adder at x = 3,420 to 4,050 um, so one add and a
# compare crossed the strip twice. Resolve takes its own region at the east end, between the banks' word
# registers and the coverage output slice. Its cells go there first in the placer's order, and are placed again
# below.
source $::env(RASTERIZER_ROOT)/flow/resolve_region.tcl
set moved [gather u_resolve/ {*}[resolve_region $block]]
puts "Resolve: $moved cells moved into its region at the east end"

# The coverage ports' buffers go beside their pins. The placer left cov_ready's input buffer and ten cov_data
# output buffers in bank 3's channel, 1.1 to 1.3 mm from their pins (place-s12b).
set moved 0
foreach bterm [$block getBTerms] {
    if {![string match cov_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set pin [$bterm getBBox]
    set pin_x [expr {max([$core xMin], min([$core xMax] - round(10.0 * $dbu), [$pin xMin]))}]
    set pin_y [expr {max([$core yMin], min([$core yMax] - round(3.0 * $dbu), [$pin yMin]))}]
    foreach iterm [[$bterm getNet] getITerms] {
        set buffer [$iterm getInst]
        if {[regexp {^(input|output)\d+$} [$buffer getName]]} {
            $buffer setLocation $pin_x $pin_y
            note_stale [lmap pin_iterm [$buffer getITerms] {
                set net [$pin_iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
                set net
            }]
            incr moved
        }
    }
}
puts "Coverage ports: $moved port buffers moved beside their pins"

# Crossbar transport
# The merged request of each bank is registered twice on its way to the channel, first beside the merge and then
# at the bank. The placer pulls the first register toward its bank: in release 1.1's placement near_request[0]
# lay at x = 1,630 to 3,229 um, so the merge's last wire took 1 mm and 2.7 ns at ss, and the path from the lane
# grant missed setup by 0.343 ns at global routing (run place-s12b). Each first register therefore goes beside
# the cell that drives its data, past any placer buffers, and the wire to the bank is left to the second.
set moved 0
foreach inst [$block getInsts] {
    if {![string match {u_lane_crossbar/near_request*} [$inst getName]] || [$inst findITerm D] eq "NULL"} {
        continue
    }
    set net [[$inst findITerm D] getNet]
    set driver NULL
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![placer_buffer $driver]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$driver eq "NULL"} {
        continue
    }
    $inst setLocation {*}[$driver getLocation]
    note_stale [lmap iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set net
    }]
    incr moved
}
puts "Crossbar transport: $moved first-stage registers moved beside their merge"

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

# Resolve placed alone in its region
# Moved in the placer's order, a stage's adder and compare kept the spread of the whole strip, scaled to the
# region, and the coverage compare of column 3 had 0.05 ns of slack at placement (run place-s12a). The global
# placer, run on resolve alone with every other cell held, keeps each stage together: 1.45 ns (trial rd95). The
# placer's region accounting takes about 240,000 um2 of any region as fixed area, so a smaller box drives its
# target density negative (GPL-0302, trial rw300), and the target of 0.95 leaves the spread to that accounting.
set region [odb::dbRegion_create $block resolve]
odb::dbBox_create $region {*}[resolve_region $block]
set group [odb::dbGroup_create $region resolve]
set held {}
set members 0
foreach inst [$block getInsts] {
    if {[resolve_member $inst]} {
        $group addInst $inst
        incr members
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
global_placement -density 0.95 -skip_initial_place -pad_left 0 -pad_right 0
foreach inst $held {
    $inst setPlacementStatus PLACED
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
puts "Resolve: $members cells placed in its region"
