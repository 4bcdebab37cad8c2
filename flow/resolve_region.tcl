# Resolve's region, in database units: the east end of the strip beside the macro row, from 40 um past the east
# macro's halo to the core's east edge, and from above the coverage output slice in the south-east corner to the
# top of the macro row. The banks' word registers lie along the channels at the macros' height, west of it, and
# the coverage output slice lies below it. The specification's section Floorplan derives it. flow/channels.tcl
# moves resolve there after global placement and scripts/check_floorplan.tcl holds every resolve cell to it.
proc resolve_region {block} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set macro_east 0
    set macro_top 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set macro_east [expr {max($macro_east, [[$inst getBBox] xMax])}]
            set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
        }
    }
    # The east macro's write pins face the region, so a 40 um column beside its halo stays free for their
    # buffers and wires, as the gaps between banks keep one.
    set column [expr {round(45.0 * $dbu)}]
    set slice [expr {round(260.0 * $dbu)}]
    return [list [expr {$macro_east + $column}] [expr {[$core yMin] + $slice}] [$core xMax] $macro_top]
}

# Resolve's own cells, without the buffers that placement and repair add on its nets, which lie along the wires
# to the banks
proc resolve_member {inst} {
    set name [$inst getName]
    return [expr {[string match u_resolve/* $name] && ![regexp {/(wire|load_slew|place|rebuffer|split|max_cap|max_length|hold|fanout|input|output)\d+$} $name]}]
}
