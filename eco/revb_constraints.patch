--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -1,4 +1,4 @@
-# Rasterizer, functional mode
+# Rasterizer Revision B, functional mode
 
 # Clocks
 # SRAM read data follows the falling edge of clk, and the interface allows a high time of 5.4 to 6.6 ns,
@@ -50,16 +50,16 @@
 # Segment input, clk
 set core [at_mean_arrival clk]
 set segment_inputs [get_ports {seg_valid seg_data[*]}]
-set_input_delay {*}$core -max 4.8 $segment_inputs
+set_input_delay {*}$core -max 6.0 $segment_inputs
 set_input_delay {*}$core -min 0.0 $segment_inputs
-set_output_delay {*}$core -max 4.8 [get_ports seg_ready]
+set_output_delay {*}$core -max 6.0 [get_ports seg_ready]
 set_output_delay {*}$core -min 0.0 [get_ports seg_ready]
 
 # Coverage output, clk
 set coverage_outputs [get_ports {cov_valid cov_data[*]}]
-set_output_delay {*}$core -max 4.8 $coverage_outputs
+set_output_delay {*}$core -max 6.6 $coverage_outputs
 set_output_delay {*}$core -min 0.0 $coverage_outputs
-set_input_delay {*}$core -max 4.8 [get_ports cov_ready]
+set_input_delay {*}$core -max 6.6 [get_ports cov_ready]
 set_input_delay {*}$core -min 0.0 [get_ports cov_ready]
 
 # AXI4-Lite and interrupt, aclk
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -1,4 +1,4 @@
-# Rasterizer, scan shift mode
+# Rasterizer Revision B, scan shift mode
 
 # Clocks
 # Both clock ports carry the 25 MHz test clock from the tester in shift.
@@ -60,11 +60,16 @@
 set_output_delay {*}$control -min 0.0 [get_ports scan_out[7]]
 
 # Functional ports keep their budgets
-set segment_ports [get_ports {seg_valid seg_data[*] cov_ready}]
-set_input_delay {*}$core -max 4.8 $segment_ports
-set_input_delay {*}$core -min 0.0 $segment_ports
-set_output_delay {*}$core -max 4.8 [get_ports {seg_ready cov_valid cov_data[*]}]
-set_output_delay {*}$core -min 0.0 [get_ports {seg_ready cov_valid cov_data[*]}]
+set segment_inputs [get_ports {seg_valid seg_data[*]}]
+set_input_delay {*}$core -max 6.0 $segment_inputs
+set_input_delay {*}$core -min 0.0 $segment_inputs
+set_output_delay {*}$core -max 6.0 [get_ports seg_ready]
+set_output_delay {*}$core -min 0.0 [get_ports seg_ready]
+set coverage_outputs [get_ports {cov_valid cov_data[*]}]
+set_output_delay {*}$core -max 6.6 $coverage_outputs
+set_output_delay {*}$core -min 0.0 $coverage_outputs
+set_input_delay {*}$core -max 6.6 [get_ports cov_ready]
+set_input_delay {*}$core -min 0.0 [get_ports cov_ready]
 set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                            s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
 set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
