# After global placement: accumulator buffers into their channels, SRAM input buffers, then the scan enable tree and
# the scan chains
source $::env(RASTERIZER_ROOT)/flow/channels.tcl
source $::env(RASTERIZER_ROOT)/flow/sram_input_buffers.tcl
source $::env(RASTERIZER_ROOT)/flow/scan_enable_tree.tcl
source $::env(RASTERIZER_ROOT)/flow/scan_chains.tcl
