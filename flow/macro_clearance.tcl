# Legalization clear of the SRAMs
# repair_design puts long-wire buffers on the net's Steiner tree, which can cross an SRAM. From the middle of
# the macro row (683 um tall) the nearest free row lies beyond the legalizer's reach of 100 rows, and
# legalization stops (DPL-0036 on a buffer of bank 2's read data, run route-8). Before each legalization of
# this stage, a cell whose origin lies on a macro or a hard blockage is moved just past the nearest side or top
# edge that leads out of every one of them. The soft keep-outs in the gaps and below the SRAMs have rows.

proc ::move_cells_off_macros {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set moved {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        lassign [$inst getLocation] x y
        if {[blocked_at $boxes $x $y] eq {}} {
            continue
        }
        set width [[$inst getMaster] getWidth]
        set best {}
        set pending [list [list $x $y]]
        for {set round 0} {$round < 6 && [llength $pending]} {incr round} {
            set next {}
            foreach point $pending {
                lassign $point px py
                set box [blocked_at $boxes $px $py]
                if {$box eq {}} {
                    set distance [expr {abs($px - $x) + abs($py - $y)}]
                    if {$best eq {} || $distance < [lindex $best 2]} {
                        set best [list $px $py $distance]
                    }
                    continue
                }
                lassign $box x0 y0 x1 y1
                lappend next [list [expr {$x0 - $width - 2000}] $py] [list [expr {$x1 + 2000}] $py] \
                    [list $px [expr {$y1 + 2000}]]
            }
            set pending $next
        }
        if {$best ne {}} {
            $inst setLocation [lindex $best 0] [lindex $best 1]
            lappend moved [$inst getName]
        }
    }
    puts "Cells moved off the SRAMs and keep-outs before legalization: [llength $moved] [lrange $moved 0 4]"
}

proc ::blocked_at {boxes x y} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $box
        }
    }
    return {}
}

if {[info commands ::detailed_placement_stock] eq ""} {
    rename ::detailed_placement ::detailed_placement_stock
    proc ::detailed_placement {args} {
        ::move_cells_off_macros
        ::detailed_placement_stock {*}$args
    }
}
