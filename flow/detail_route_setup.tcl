# Before detailed routing: conb_1 padding, keep-outs along the SRAMs' side edges and met4 tracks through their pins
source $::env(RASTERIZER_ROOT)/flow/placement_padding.tcl
source $::env(RASTERIZER_ROOT)/flow/sram_pin_corridors.tcl
source $::env(RASTERIZER_ROOT)/flow/sram_pin_tracks.tcl
