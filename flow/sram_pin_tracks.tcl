# met4 tracks through the SRAMs' side pins
# A via between met3 and met4 on a side pin must stand within 0.13 um of the macro's edge, because the macro's
# met3 obstruction starts 0.62 um in and the via's met3 pad reaches 0.19 um to either side. The router puts
# such vias on a met4 track or halfway between two, so the met4 tracks are laid 0.12 um inside the macros'
# west edges. The macros are 416.54 um wide, 0.24 um past a multiple of 0.46 um, so a half-track then lies
# 0.12 um inside their east edges too. With the kit's tracks the router put the vias 0.35 um in and at the
# pins' centres, and stalled at 729 and 997 violations (runs route-8c, route-8d).

proc lay_sram_pin_tracks {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pitch [expr {round(0.92 * $dbu)}]
    set inset [expr {round(0.12 * $dbu)}]
    set offset {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set phase [expr {([$box xMin] + $inset) % $pitch}]
        set east [expr {([$box xMax] - $inset - $phase) % ($pitch / 2)}]
        if {$offset eq {}} {
            set offset $phase
        }
        if {$phase != $offset || $east != 0} {
            utl::error FLW 907 "[$inst getName] at [$box xMin] takes met4 tracks at $phase, not $offset, or no half-track lies $inset inside its east edge"
        }
    }
    set layer [[ord::get_db_tech] findLayer met4]
    odb::dbTrackGrid_destroy [$block findTrackGrid $layer]
    make_tracks met4 -x_offset [expr {$offset / double($dbu)}] -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
    puts "met4 tracks from x = [expr {$offset / double($dbu)}] um, 0.12 um inside each SRAM's west edge"
}

lay_sram_pin_tracks
