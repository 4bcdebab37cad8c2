# Flow constraints: the functional mode with scan_en and test_mode left free
source $::env(RASTERIZER_ROOT)/constraints/func.sdc

# Shift paths get hold repair only while the test controls can toggle.
unset_case_analysis [get_ports scan_en]
# Shift paths get hold repair only while the test controls can toggle.
unset_case_analysis [get_ports test_mode]
