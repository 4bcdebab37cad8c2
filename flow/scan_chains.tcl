# Scan chains by location, stitched once the flops are placed

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set port_buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set far_buffer_master [$db findMaster sky130_fd_sc_hd__buf_8]

# Chains 0 to 6 shift on clk and chain 7 on aclk, as the shift constraints assume
set chains_by_clock {clk {0 1 2 3 4 5 6} aclk {7}}
set column_width [expr {round(20.0 * $dbu)}]

# Follows a clock pin's net back through buffers, inverters and clock gates to its clock port. Returns the
# port name, with a suffix for an inverted clock.
proc clock_source {net} {
    set inverted 0
    while {true} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$inverted ? "[$bterm getName] inverted" : [$bterm getName]}]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return "undriven [$net getName]"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clk)?inv} $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {__(clk)?buf|__clkdlybuf|__dlygate|__dlymetal} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {__s?dlclkp} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return "[$inst getName] ($master)"
        }
    }
}

# Scan flops by clock
set flops_by_clock [dict create]
set flop_count 0
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__s\w*df} [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $chains_by_clock $clock]} {
        utl::error FLW 931 "scan flop [$inst getName] is clocked from $clock, which has no chain"
    }
    dict lappend flops_by_clock $clock $inst
    incr flop_count
}

# A chain must not end on a synchronizer's first stage, so each first stage is kept directly ahead of the
# flop that its output feeds, and that flop leaves the ordering below.
set first_stage_patterns [list {*_reset/stages\[0\]*}]
set followers [dict create]
dict for {clock flops} $flops_by_clock {
    foreach inst $flops {
        set name [string map {\\ {}} [$inst getName]]
        set first_stage 0
        foreach pattern $first_stage_patterns {
            if {[string match $pattern $name]} {
                set first_stage 1
            }
        }
        if {!$first_stage} {
            continue
        }
        set next NULL
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] ne $inst} {
                set next [$iterm getInst]
            }
        }
        set index [lsearch -exact [dict get $flops_by_clock $clock] $next]
        if {$index < 0} {
            utl::error FLW 932 "synchronizer first stage [$inst getName] feeds no second stage on $clock"
        }
        dict set followers $inst $next
        dict set flops_by_clock $clock [lreplace [dict get $flops_by_clock $clock] $index $index]
    }
}

# Orders flops by columns of column_width along x, east to west if the direction is negative, alternating
# north and south within the columns.
proc serpentine {flops direction column_width} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set column [expr {$direction * ($x / $column_width)}]
        lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
    }
    return [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]
}

# Each clock's flops are cut into bands of equal count from north to south, one band a chain. A chain runs
# east along the north half of its band and back west along the south half, so that both of its ends lie
# near the scan pins on the west edge.
set chains [dict create]
set chain_clocks [dict create]
dict for {clock indices} $chains_by_clock {
    set flops [lmap item [lsort -integer -decreasing -index 1 \
        [lmap inst [dict get $flops_by_clock $clock] {list $inst [lindex [$inst getLocation] 1]}]] {lindex $item 0}]
    # A first stage brings its follower along, so the bands are cut by the flops that they carry.
    set total [expr {[llength $flops] + [llength [lmap inst $flops {if {![dict exists $followers $inst]} continue; set inst}]]}]
    set band_start 0
    set carried 0
    for {set band 0} {$band < [llength $indices]} {incr band} {
        set target [expr {round(double($band + 1) * $total / [llength $indices])}]
        set band_end $band_start
        while {$band_end < [llength $flops] && $carried < $target} {
            incr carried [expr {[dict exists $followers [lindex $flops $band_end]] ? 2 : 1}]
            incr band_end
        }
        set band_flops [lrange $flops $band_start [expr {$band_end - 1}]]
        set half [expr {[llength $band_flops] / 2}]
        set ordered [concat [serpentine [lrange $band_flops 0 [expr {$half - 1}]] 1 $column_width] \
                            [serpentine [lrange $band_flops $half end] -1 $column_width]]
        set chain_flops {}
        foreach inst $ordered {
            lappend chain_flops $inst
            if {[dict exists $followers $inst]} {
                lappend chain_flops [dict get $followers $inst]
            }
        }
        dict set chains [lindex $indices $band] $chain_flops
        dict set chain_clocks [lindex $indices $band] $clock
        set band_start $band_end
    }
}

# Stitching, with a buffer at each scan port
set core [$block getCoreArea]
set lengths_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $lengths_file "# chain clock length first_flop last_flop, written by flow/scan_chains.tcl"
set chained 0
foreach chain [lsort -integer [dict keys $chains]] {
    set flops [dict get $chains $chain]
    set clock [dict get $chain_clocks $chain]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set pin_y [[$scan_in getBBox] yMin]
    set input_buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$chain"]
    $input_buffer setLocation [$core xMin] $pin_y
    $input_buffer setPlacementStatus PLACED
    [$input_buffer findITerm A] connect [$scan_in getNet]
    set previous [odb::dbNet_create $block "scan_chain_in_$chain"]
    [$input_buffer findITerm X] connect $previous

    foreach inst $flops {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
            $output connect $previous
        }
    }

    # The RTL ties scan_out low, so the tie cell goes and a buffer drives the port instead.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$scan_out getNet]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set tie [$iterm getInst]
        $iterm disconnect
        set in_use 0
        foreach pin [$tie getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                set in_use 1
            }
        }
        if {!$in_use} {
            odb::dbInst_destroy $tie
        }
    }
    # The output buffer stands beside the last flop, so that the flop's own paths do not see the wire to the pin.
    # A chain that ends more than 300 um from its port gets a buf_8 there and a second buffer beside the port pin,
    # so that the long run has a strong driver and ends on a cell: in eco-44 chain 4 ended 1,602 um from its port,
    # driven by a buf_2, and scan_out[4] reached 1.172 ns of slew at ss.
    lassign [[lindex $flops end] getLocation] last_x last_y
    set pin_box [$scan_out getBBox]
    set pin_x [expr {max([$core xMin], min([$core xMax], [$pin_box xMin]))}]
    set pin_y [expr {max([$core yMin], min([$core yMax], [$pin_box yMin]))}]
    set far [expr {abs($last_x - $pin_x) + abs($last_y - $pin_y) > 300 * [$block getDbUnitsPerMicron]}]
    set output_buffer [odb::dbInst_create $block [expr {$far ? $far_buffer_master : $port_buffer_master}] \
        "scan_out_buffer_$chain"]
    $output_buffer setLocation $last_x $last_y
    $output_buffer setPlacementStatus PLACED
    [$output_buffer findITerm A] connect $previous
    if {$far} {
        set pin_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_pin_buffer_$chain"]
        $pin_buffer setLocation $pin_x $pin_y
        $pin_buffer setPlacementStatus PLACED
        set run [odb::dbNet_create $block "scan_chain_out_$chain"]
        [$output_buffer findITerm X] connect $run
        [$pin_buffer findITerm A] connect $run
        [$pin_buffer findITerm X] connect $port_net
        puts [format "Scan chain %d ends %.0f um from its port: buf_8 at its end, buffer beside the pin" $chain \
            [expr {(abs($last_x - $pin_x) + abs($last_y - $pin_y)) / double([$block getDbUnitsPerMicron])}]]
    } else {
        [$output_buffer findITerm X] connect $port_net
    }

    puts $lengths_file "$chain $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
    puts "Scan chain $chain on $clock: [llength $flops] flops"
    incr chained [llength $flops]
}
close $lengths_file

if {$chained != $flop_count} {
    utl::error FLW 933 "$chained of $flop_count scan flops are on a chain"
}
puts "Scan chains: $flop_count flops on [dict size $chains] chains"

global_connect
