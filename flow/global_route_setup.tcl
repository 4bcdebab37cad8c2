# Before global routing: conb_1 padding and layer adjustments
source $::env(RASTERIZER_ROOT)/flow/placement_padding.tcl
source $::env(RASTERIZER_ROOT)/flow/macro_clearance.tcl

# Global routing keeps more of each layer free than the platform's 20% where the cells' pins crowd it, so
# that detailed routing starts from fewer conflicts. With 15% on met2 to met4 the 45% floorplan used 24%, 20%,
# 16% and 6% of met1 to met4 and detailed routing began at 106,840 violations (run route-5). Bank 0's old
# channel overflowed at 20% (run route-2), but the channels now hold their cells at 30% or less.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15

# Clock nets are meant to run on met3 and met4, the layers whose resistance the tree builder assumed (the
# platform's set_wire_rc -clock -layer met3: 0.16 ohm/um against 0.89 on met1 and met2). Routed on every layer,
# taps and builder buffers driving 16 to 25 loads reached 0.56 to 0.61 ns of slew at the slow corner against the
# SDC's 0.45 ns, and 108 tree pins were over (run route-8e, extracted by sign-off). The -clock range below did not
# hold, however: route-10's guides still gave clock_trunk_east_5_2 600 um of met1, and an ECO session with the
# same command gave clock_trunk_east_0 its whole run on met1 and met2 (run eco-28). The ECO's third round
# (flow/eco_clock_routes.tcl) therefore routes the tree's upper nets again with the session's whole range at met3
# and met4.
set_routing_layers -signal met1-met4 -clock met3-met4
