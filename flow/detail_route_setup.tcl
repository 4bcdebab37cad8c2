# Before detailed routing: conb_1 padding and the keep-outs along the SRAMs' side edges
source $::env(RASTERIZER_ROOT)/flow/placement_padding.tcl
source $::env(RASTERIZER_ROOT)/flow/sram_pin_corridors.tcl
