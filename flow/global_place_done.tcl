# After global placement: accumulator buffers into their channels, then the scan enable tree
source $::env(RASTERIZER_ROOT)/flow/channels.tcl
source $::env(RASTERIZER_ROOT)/flow/scan_enable_tree.tcl
