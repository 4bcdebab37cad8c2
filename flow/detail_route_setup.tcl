# Before detailed routing: conb_1 padding, keep-outs along the SRAMs' side edges and met4 tracks through their pins
source $::env(RASTERIZER_ROOT)/flow/placement_padding.tcl
source $::env(RASTERIZER_ROOT)/flow/sram_pin_corridors.tcl
source $::env(RASTERIZER_ROOT)/flow/sram_pin_tracks.tcl
# The clk trunk's guides on met3 and met4 where global routing left a run on met1 or met2
source $::env(RASTERIZER_ROOT)/flow/trunk_guides.tcl
