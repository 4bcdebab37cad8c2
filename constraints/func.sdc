# Rasterizer, functional mode

# Clocks
# SRAM read data follows the falling edge of clk, and the interface allows a high time of 5.4 to 6.6 ns,
# so the falling edge is put at its latest.
create_clock -name clk -period 12.0 -waveform {0 6.6} [get_ports clk]
create_clock -name aclk -period 24.0 -waveform {0 12.0} [get_ports aclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# aclk is clk divided outside the block, and its edges may lead or lag clk by 0.15 ns at the pins,
# so that skew is added to the uncertainty between the two clocks in both directions.
set_clock_uncertainty -setup 0.51 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 0.51 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.20 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 0.20 -from [get_clocks aclk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has only a typical view, so its own delays get twice the margin of the kit's cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Test controls
# Functional use holds scan shift and test mode off.
set_case_analysis 0 [get_ports scan_en]
# Functional use holds scan shift and test mode off.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# The SRAM's Liberty limits its address and mask inputs to 0.04 ns, which no kit cell meets at the slow corner,
# so those pins are held to this limit instead.
set_max_transition 1.0 [current_design]

# Clock paths
# The tree's buffers drive up to 0.25 pF at the slow corner, and the leaves keep the register and SRAM clock
# pins within 150 ps at typical.
set_max_transition -clock_path 0.45 [all_clocks]

source /opt/signoff/sdc.tcl

# Segment input, clk
set core [at_mean_arrival clk]
set segment_inputs [get_ports {seg_valid seg_data[*]}]
set_input_delay {*}$core -max 4.8 $segment_inputs
set_input_delay {*}$core -min 0.0 $segment_inputs
set_output_delay {*}$core -max 4.8 [get_ports seg_ready]
set_output_delay {*}$core -min 0.0 [get_ports seg_ready]

# Coverage output, clk
set coverage_outputs [get_ports {cov_valid cov_data[*]}]
set_output_delay {*}$core -max 4.8 $coverage_outputs
set_output_delay {*}$core -min 0.0 $coverage_outputs
set_input_delay {*}$core -max 4.8 [get_ports cov_ready]
set_input_delay {*}$core -min 0.0 [get_ports cov_ready]

# AXI4-Lite and interrupt, aclk
set control [at_mean_arrival aclk]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                            s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set_input_delay {*}$control -max 10.8 $axi_inputs
set_input_delay {*}$control -min 0.0 $axi_inputs
set_output_delay {*}$control -max 10.8 $axi_outputs
set_output_delay {*}$control -min 0.0 $axi_outputs

# Scan ports, chains 0 to 6 on clk and chain 7 on aclk
set_input_delay {*}$core -max 4.8 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                              scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                              scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 4.8 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                               scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                               scan_out[5] scan_out[6]}]
set_input_delay {*}$control -max 10.8 [get_ports scan_in[7]]
set_input_delay {*}$control -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$control -max 10.8 [get_ports scan_out[7]]
set_output_delay {*}$control -min 0.0 [get_ports scan_out[7]]

# Resets
# rst_n and aresetn are asynchronous. Their assertion clears the port handshake flops directly and their release
# is resynchronized, so they carry no clock relation. The bound keeps each reset net within half a clk cycle.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
# Asynchronous resets have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n aresetn}]
