# Before global routing: conb_1 padding and layer adjustments
source $::env(RASTERIZER_ROOT)/flow/placement_padding.tcl

# With the platform's 20% on every layer, six gcells in bank 0's channel overflowed by one track (run route-2),
# among the accumulator adders, the SRAM pins and the clock leaves. FastRoute asked for 14% and got 15% on
# met2 to met4, where those were; met1 keeps 20% for pin access.
set_global_routing_layer_adjustment met2-met4 0.15
