# Power grid: met1 rails, met4 and met5 straps, and met5 over the SRAMs' ring bars

# Supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SRAM ring bars
# Rotated, each SRAM shows its met4 ring as two horizontal bars of each supply along its bottom and top
# edges. The macros stand in one row, so one met5 strap over each bar serves all eight.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y0 [[$block getCoreArea] yMin]
set bars {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        continue
    }
    set found {}
    foreach pin {vccd1 vssd1} {
        foreach geometry [[$inst findITerm $pin] getGeometries] {
            lassign $geometry layer box
            if {[$layer getName] eq "met4" && [$box dx] > [$box dy]} {
                dict set found [$box yCenter] $pin
            }
        }
    }
    if {[llength $bars] && $found ne $bars} {
        utl::error FLW 911 "[$inst getName] has its ring bars off the row"
    }
    set bars $found
}
set bar_y [lsort -integer [dict keys $bars]]
if {[llength $bar_y] != 4} {
    utl::error FLW 912 "expected two ring bars of each supply, found [llength $bar_y]"
}
lassign $bar_y bottom_first bottom_second top_first top_second

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57

# met5 straps over the bars, one pair at the bottom of the row and one at the top
set strap_width [expr {round(1.6 * $dbu)}]
set pair_spacing [expr {($bottom_second - $bottom_first - $strap_width) / double($dbu)}]
add_pdn_stripe -grid core -layer met5 -width 1.6 -spacing $pair_spacing -pitch 20.0 -number_of_straps 1 -extend_to_boundary \
    -offset [expr {($bottom_first - $core_y0) / double($dbu)}] \
    -starts_with [expr {[dict get $bars $bottom_first] eq "vccd1" ? "POWER" : "GROUND"}]
add_pdn_stripe -grid core -layer met5 -width 1.6 -spacing $pair_spacing -pitch 20.0 -number_of_straps 1 -extend_to_boundary \
    -offset [expr {($top_first - $core_y0) / double($dbu)}] \
    -starts_with [expr {[dict get $bars $top_first] eq "vccd1" ? "POWER" : "GROUND"}]

# Regular met5 straps, alternating every 13.6 um or so
# Their step is set so that both bar pairs fall midway between two straps, with room for the spacing rule.
set bottom_pair [expr {($bottom_first + $bottom_second) / 2}]
set top_pair [expr {($top_first + $top_second) / 2}]
set steps [expr {round(($top_pair - $bottom_pair) / (13.6 * $dbu))}]
set step [expr {10 * round(($top_pair - $bottom_pair) / (10.0 * $steps))}]
set first [expr {$bottom_pair - $step / 2}]
set first [expr {5 * ($first / 5)}]
while {$first - $step >= $core_y0} {
    set first [expr {$first - $step}]
}
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch [expr {2 * $step / double($dbu)}] \
    -spacing [expr {($step - $strap_width) / double($dbu)}] -extend_to_boundary \
    -offset [expr {($first - $core_y0) / double($dbu)}]
puts [format "met5 straps every %.3f um, ring bar pairs at %.2f and %.2f um" \
    [expr {$step / double($dbu)}] [expr {$bottom_pair / double($dbu)}] [expr {$top_pair / double($dbu)}]]

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: their ring bars join the met5 straps above them
define_pdn_grid -name sram -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
