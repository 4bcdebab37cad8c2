# Keep-outs along the SRAMs' side edges
# Each macro's met3 and met4 obstructions stop 0.62 um inside its side edges, and the side pins reach 1.06 um
# in. Detailed routing took that free strip for wires and pads along the edge, 0.3 um or less from the
# obstructions, and stalled at 729 met3 and met4 violations there (run route-8c). The strip is closed on
# met3 and met4 between the pins, with 0.35 um of clearance above and below each pin, so that the pins are
# reached from outside the macro only.

proc close_sram_pin_corridors {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set depth [expr {round(1.0 * $dbu)}]
    set clearance [expr {round(0.35 * $dbu)}]
    set tech [ord::get_db_tech]
    set corridors 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach side {west east} edge [list [$box xMin] [$box xMax]] {
            # Pin spans along this edge
            set spans {}
            foreach iterm [$inst getITerms] {
                set pin_box [$iterm getBBox]
                if {[$pin_box xMin] == $edge || [$pin_box xMax] == $edge} {
                    lappend spans [list [expr {[$pin_box yMin] - $clearance}] [expr {[$pin_box yMax] + $clearance}]]
                }
            }
            set spans [lsort -integer -index 0 $spans]
            if {$side eq "west"} {
                set x0 $edge
                set x1 [expr {$edge + $depth}]
            } else {
                set x0 [expr {$edge - $depth}]
                set x1 $edge
            }
            # Obstructions in the gaps between pin spans
            set y [$box yMin]
            foreach span [concat $spans [list [list [$box yMax] [$box yMax]]]] {
                lassign $span low high
                if {$low > $y} {
                    foreach layer {met3 met4} {
                        odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y $x1 $low
                    }
                    incr corridors
                }
                set y [expr {max($y, $high)}]
            }
        }
    }
    puts "SRAM edge keep-outs: $corridors gaps closed on met3 and met4"
}

close_sram_pin_corridors
