# Pins by interface: met2 on the north edge, met3 on the west and east edges

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Spreads the pins evenly from one end of a stretch of edge to the other, each on a routing track.
proc spread {pins edge from to} {
    set block [ord::get_db_block]
    set die_width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
    set die_height [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]
    set step [expr {[llength $pins] > 1 ? ($to - $from) / ([llength $pins] - 1) : 0.0}]
    set position $from
    foreach pin $pins {
        switch $edge {
            north {
                set x [expr {0.23 + 0.46 * round(($position - 0.23) / 0.46)}]
                place_pin -pin_name $pin -layer met2 -location [list $x [expr {$die_height - 0.5}]] -pin_size {0.28 1.0}
            }
            west {
                set y [expr {0.34 + 0.68 * round(($position - 0.34) / 0.68)}]
                place_pin -pin_name $pin -layer met3 -location [list 0.5 $y] -pin_size {1.0 0.3}
            }
            east {
                set y [expr {0.34 + 0.68 * round(($position - 0.34) / 0.68)}]
                place_pin -pin_name $pin -layer met3 -location [list [expr {$die_width - 0.5}] $y] -pin_size {1.0 0.3}
            }
        }
        set position [expr {$position + $step}]
    }
}

# Segment input: the flattener's port along the west half of the north edge, above segment_input
spread [concat seg_valid seg_ready [bus seg_data 128]] north 300.5 2399.5

# Core clock: north edge at the middle, where the tree's trunk starts
spread clk north [expr {$die_width / 2}] [expr {$die_width / 2}]

# Control: AXI4-Lite with its clock and reset, the core reset, interrupt and scan, down the west edge
spread [concat aclk aresetn rst_n \
    s_axi_awvalid s_axi_awready [bus s_axi_awaddr 8] \
    s_axi_wvalid s_axi_wready [bus s_axi_wdata 32] [bus s_axi_wstrb 4] \
    s_axi_bvalid s_axi_bready [bus s_axi_bresp 2] \
    s_axi_arvalid s_axi_arready [bus s_axi_araddr 8] \
    s_axi_rvalid s_axi_rready [bus s_axi_rdata 32] [bus s_axi_rresp 2] \
    irq scan_en test_mode [bus scan_in 8] [bus scan_out 8]] west [expr {$die_height - 40.0}] 40.0

# Coverage output: the compositor's port low on the east edge, beside the output slice
spread [concat cov_valid cov_ready [bus cov_data 32]] east 300.0 20.0
