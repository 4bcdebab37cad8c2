# Before global routing: conb_1 padding and layer adjustments
source $::env(RASTERIZER_ROOT)/flow/placement_padding.tcl
source $::env(RASTERIZER_ROOT)/flow/macro_clearance.tcl

# Global routing keeps more of each layer free than the platform's 20% where the cells' pins crowd it, so
# that detailed routing starts from fewer conflicts. With 15% on met2 to met4 the 45% floorplan used 24%, 20%,
# 16% and 6% of met1 to met4 and detailed routing began at 106,840 violations (run route-5). With the clk tree of
# release 1.1, whose 242 cluster nets run on met3 and met4 only, global routing overflowed in the horizontal
# layers where the crossbar meets the top of bank 2's channel: 122 tracks in 80 gcells with 45%, 35%, 20% and
# 15% kept free (run route-11), and 67 with 30% on met2 and 15% on met3 (run route-12). The horizontal layers
# met1 and met3 therefore keep 40% and 10%.
set_global_routing_layer_adjustment met1 0.4
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.15

# Clock nets that drive no register run on met3 and met4, the layers whose resistance the tree was planned with
# (the platform's set_wire_rc -clock -layer met3: 0.16 ohm/um against 0.89 on met1 and met2). In release 1.0 the
# range did not hold for the twelve trunk feeds that lay side by side in one band, and parts of the eastern ones
# ran on met1 (route-10, 500 to 600 um); the spines of release 1.1 held it (run cts-16's global routing).
set_routing_layers -signal met1-met4 -clock met3-met4
