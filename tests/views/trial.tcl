# Times the rasterizer's hand-off views inside a small wrapper, one corner a session:
# VIEWS_DIR holds rasterizer.lef and rasterizer_CORNER.lib, VIEW_CORNER names the corner.
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $views/rasterizer.lef
read_liberty $kit/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $views/rasterizer_$corner.lib
read_verilog [file dirname [info script]]/wrapper.v
link_design rasterizer_wrapper

create_clock -name clk -period 12.0 -waveform {0 6.6} [get_ports clk]
create_clock -name aclk -period 24.0 [get_ports aclk]
set_input_delay 0.0 -clock clk [get_ports {segment_valid_in coverage_ready_in}]
set_output_delay 0.0 -clock clk [get_ports {coverage_valid_out segment_ready_out}]

puts "Port to register: the wrapper's flop into the block's segment port"
report_checks -from segment_valid_reg/CLK -to u_rasterizer/seg_valid -format full -digits 3
puts "Port to register: the wrapper's ready input straight into the block"
report_checks -from [get_ports coverage_ready_in] -to u_rasterizer/cov_ready -format full -digits 3
# Through, not from, the block's pin: a path started at an output pin leaves out the model's clock-to-output arc.
puts "Register to port: the block's coverage valid into the wrapper's flop"
report_checks -through u_rasterizer/cov_valid -to coverage_valid_reg/D -format full -digits 3
puts "Register to port: the block's segment ready out of the wrapper"
report_checks -to [get_ports segment_ready_out] -format full -digits 3
report_checks -path_delay min -to coverage_valid_reg/D -format full -digits 3
