# Well taps, with rows cut around the macros

# A 5 um halo keeps cells off the SRAM pins' access, and rows under 14 um wide get no taps, so they are dropped.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x 5 -halo_width_y 5 -row_min_width 14

# Keep-outs
# The middle of each gap between banks carries the write buses, and the strip below each SRAM its read
# controls, so the global placer leaves both to buffers. The blockages are soft and come after the rows: made
# before them, they cut the rows away, and no buffer or diode could stand near an SRAM input (release 1.0).
# The column beside each macro's write pins stays open for the SRAM input buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pin_column [expr {round(20.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [[$inst getBBox] xMin] $inst]
    }
}
set macros [lmap entry [lsort -integer -index 0 $macros] {lindex $entry 1}]
set top [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMax}]]
set keepouts 0
foreach inst $macros {
    set box [$inst getBBox]
    [odb::dbBlockage_create $block [$box xMin] [$core yMin] [$box xMax] [$box yMin]] setSoft
    incr keepouts
}
foreach west [lrange $macros 1 end-1] east [lrange $macros 2 end] {
    set x0 [expr {[[$west getBBox] xMax] + $pin_column}]
    set x1 [expr {[[$east getBBox] xMin] - $pin_column}]
    # Only the gaps between banks, not the channels
    if {$x1 - $x0 > 0 && $x1 - $x0 < round(150.0 * $dbu)} {
        [odb::dbBlockage_create $block $x0 [$core yMin] $x1 [expr {$top + round(5.0 * $dbu)}]] setSoft
        incr keepouts
    }
}
puts "Soft keep-outs: $keepouts"
