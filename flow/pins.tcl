# Pins by interface, on met2 (north and south) and met3 (west and east)

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Segment input: the flattener's port on the west half of the north edge
set_io_pin_constraint -region top:300-2400 -group -order \
    -pin_names [concat seg_valid seg_ready [bus seg_data 128]]

# Core clock: north edge near the middle, where the tree's trunk starts
set_io_pin_constraint -region top:2590-2610 -pin_names clk

# Control: AXI4-Lite, its clock, resets, interrupt and scan on the west edge
set_io_pin_constraint -region left:* -group -order -pin_names [concat \
    aclk aresetn rst_n \
    s_axi_awvalid s_axi_awready [bus s_axi_awaddr 8] \
    s_axi_wvalid s_axi_wready [bus s_axi_wdata 32] [bus s_axi_wstrb 4] \
    s_axi_bvalid s_axi_bready [bus s_axi_bresp 2] \
    s_axi_arvalid s_axi_arready [bus s_axi_araddr 8] \
    s_axi_rvalid s_axi_rready [bus s_axi_rdata 32] [bus s_axi_rresp 2] \
    irq scan_en test_mode [bus scan_in 8] [bus scan_out 8]]

# Coverage output: the compositor's port on the lower part of the east edge, beside the output slice
set_io_pin_constraint -region right:20-300 -group -order \
    -pin_names [concat cov_valid cov_ready [bus cov_data 32]]
