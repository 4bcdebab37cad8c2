# Scan enable tree, built by location once the flops are placed, then supplies for the new cells

# scan_en reaches about 14,000 flops. Buffering a net of that size stalls the resizer, so the flops' scan
# enables stay open until here, where each group of at most 64 neighbouring flops gets its own buffer.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set leaf_master [$db findMaster sky130_fd_sc_hd__buf_4]
set group_size 64

# Splits the pins at the median of their longer spread until each group fits one buffer.
proc groups {pins size} {
    if {[llength $pins] <= $size} {
        return [list $pins]
    }
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index 1 [lmap pin $pins {list $pin [lindex [$pin getAvgXY] $axis]}]]
    set half [expr {[llength $sorted] / 2}]
    return [concat [groups [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 0}] $size] \
                   [groups [lmap item [lrange $sorted $half end] {lindex $item 0}] $size]]
}

set flop_pins {}
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__s\w*df} [[$inst getMaster] getName]]} {
        set pin [$inst findITerm SCE]
        if {[$pin getNet] eq "NULL"} {
            lappend flop_pins $pin
        }
    }
}

set index 0
foreach group [groups $flop_pins $group_size] {
    set net [odb::dbNet_create $block "scan_enable_$index"]
    set buffer [odb::dbInst_create $block $leaf_master "scan_enable_buffer_$index"]
    set sum_x 0
    set sum_y 0
    foreach pin $group {
        lassign [$pin getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        $pin connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $scan_enable
    [$buffer findITerm X] connect $net
    incr index
}
puts "Scan enable tree: [llength $flop_pins] flops under $index buffers"

global_connect
