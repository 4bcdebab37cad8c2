# Routing
# Antennas are repaired by the flow after global routing and again after detailed routing. A 30% ratio margin
# after global routing put 3,315 diodes in and stopped incremental routing on congestion (GRT-0232, run route-3).
# The run-time SRAM LEF gives each input pin 0.06 um2 of gate, so nets into the SRAMs are repaired too.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_setup.tcl
# Detailed routing reaches the SRAMs' side pins from outside the macros only (flow/sram_pin_corridors.tcl);
# the keep-outs come out again once routing and its antenna rounds are done.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route_setup.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route_done.tcl
# Setup repair once more after the antenna diodes, which the flow's own repair never saw (run route-7).
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_repair.tcl
# Detailed routing stops after 20 iterations. On the 45% floorplan it reached 743 violations by iteration 16
# and then made no progress: they lie at the SRAMs' side pins, whose centres stand 0.11 um off the met3
# tracks, so a met3 wire into a pin overhangs it towards the macro's obstruction (run route-6).
export DETAILED_ROUTE_END_ITERATION = 20
# Two antenna rounds after detailed routing. In route-8e the first round took the nets over the ratio from 338
# to 137 and the second to 96, each routed to zero violations; three more added 1,262 diodes, left 71 nets and
# ended at 97 router violations. The nets left are SRAM inputs whose met4 piece at the pin gets no credit for
# the diodes (side-area ratio against 400, with up to 51 diodes on one net), so more rounds only add diodes.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
