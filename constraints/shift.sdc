# Rasterizer, scan shift mode

# Clocks
# Both clock ports carry the 25 MHz test clock from the tester in shift.
create_clock -name clk -period 40.0 -waveform {0 20.0} [get_ports clk]
create_clock -name aclk -period 40.0 -waveform {0 20.0} [get_ports aclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The two clock pins keep the functional skew of 0.15 ns between them in shift too.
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
# Shift selects the scan data input of every flop and enables every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode takes the synchronized resets from their ports.
set_case_analysis 1 [get_ports test_mode]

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

# Scan chains, 0 to 6 on clk and 7 on aclk
set core [at_mean_arrival clk]
set control [at_mean_arrival aclk]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 16.0 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 16.0 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$control -max 16.0 [get_ports scan_in[7]]
set_input_delay {*}$control -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$control -max 16.0 [get_ports scan_out[7]]
set_output_delay {*}$control -min 0.0 [get_ports scan_out[7]]

# Functional ports keep their budgets
set segment_ports [get_ports {seg_valid seg_data[*] cov_ready}]
set_input_delay {*}$core -max 4.8 $segment_ports
set_input_delay {*}$core -min 0.0 $segment_ports
set_output_delay {*}$core -max 4.8 [get_ports {seg_ready cov_valid cov_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {seg_ready cov_valid cov_data[*]}]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                            s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set_input_delay {*}$control -max 10.8 $axi_inputs
set_input_delay {*}$control -min 0.0 $axi_inputs
set_output_delay {*}$control -max 10.8 $axi_outputs
set_output_delay {*}$control -min 0.0 $axi_outputs

# Resets
# In test mode the resets reach every flop from their ports, but the tester changes them only between shifts,
# with no clock relation. The bound keeps each reset within half a test clock cycle.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
# The resets change only while the clocks are stopped, so there is no hold relation.
set_false_path -hold -from [get_ports {rst_n aresetn}]
