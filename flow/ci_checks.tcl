# CI checks on the placed design, for one SDC: constraints that match nothing, unconstrained endpoints,
# illegal macros and unconnected supplies. Exits non-zero on any finding.

set odb $::env(CHECK_ODB)
set sdc $::env(CHECK_SDC)
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib $::env(CHECK_SRAM_LIB)
set findings 0

proc finding {message} {
    global findings
    puts "FAIL $message"
    incr findings
}

# Views at both corners of the flow
define_corners slow fast
read_liberty -corner slow $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $sram_lib
read_db $odb

# Constraints that match nothing
# Each object query of the SDC is wrapped, so that every pattern that finds nothing is reported.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::ci_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [ci_QUERY {*}$args]
        set patterns [lindex $args end]
        if {"-of_objects" ni $args && ![string match -* $patterns]} {
            foreach pattern $patterns {
                if {![llength [ci_QUERY -quiet {*}[lrange $args 0 end-1] $pattern]]} {
                    lappend ::empty_queries "QUERY $pattern"
                }
            }
        } elseif {![llength $found]} {
            lappend ::empty_queries "QUERY $args"
        }
        return $found
    }]
}
read_sdc $sdc
foreach query $empty_queries {
    finding "$sdc: $query matches nothing"
}

# Unconstrained endpoints, unclocked registers and loops
set errors [sta::check_timing_cmd 0 1 1 1 1 1 1]
foreach error $errors {
    finding "$sdc: [lindex $error 0] [lrange $error 1 10]"
}
puts "$sdc: [llength $empty_queries] empty queries, [llength $errors] timing check findings"

# Macros: placed and fixed, inside the core, on the manufacturing grid, in an orientation the LEF allows,
# and clear of each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db] getTech]
set grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        finding "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        finding "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        finding "macro $name is off the manufacturing grid"
    }
    set master [$inst getMaster]
    set rotated [expr {[$inst getOrient] in {R90 R270 MXR90 MYR90}}]
    if {$rotated && ![$master getSymmetryR90]} {
        finding "macro $name is rotated, which its LEF does not allow"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            finding "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
puts "[llength $macros] macros checked"

# Supplies: every supply pin on VDD or VSS, and both grids reach every instance
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            if {$open_pins < 10} {
                finding "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
            incr open_pins
        }
    }
}
if {$open_pins} {
    finding "$open_pins supply pins are not on their net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        finding "grid $net: $message"
    }
}

if {$findings} {
    puts "CI checks: $findings findings"
    exit 1
}
puts "CI checks passed for $sdc"
