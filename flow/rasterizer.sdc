# Flow constraints: the functional mode with scan_en and test_mode left free
source $::env(RASTERIZER_ROOT)/constraints/func.sdc

# Shift paths get hold repair only while the test controls can toggle.
unset_case_analysis [get_ports scan_en]
# Shift paths get hold repair only while the test controls can toggle.
unset_case_analysis [get_ports test_mode]

# The test controls change only between cycles of the 40 ns test clock, so their paths get three core cycles,
# or two of aclk.
set_multicycle_path -setup 3 -from [get_ports {scan_en test_mode}] -to [get_clocks clk]
# The hold check stays at the launching edge.
set_multicycle_path -hold -end 2 -from [get_ports {scan_en test_mode}] -to [get_clocks clk]
# The test controls reach the aclk registers within two aclk cycles.
set_multicycle_path -setup 2 -from [get_ports {scan_en test_mode}] -to [get_clocks aclk]
# The hold check stays at the launching edge.
set_multicycle_path -hold -end 1 -from [get_ports {scan_en test_mode}] -to [get_clocks aclk]

# In test mode the resets reach every flop through the synchronizers' bypass, which shift mode bounds at 20 ns.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n aresetn}] -to [all_registers -data_pins]
