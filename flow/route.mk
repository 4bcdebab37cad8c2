# Routing
# Antennas are repaired by the flow after global routing and again after detailed routing. A 30% ratio margin
# after global routing put 3,315 diodes in and stopped incremental routing on congestion (GRT-0232, run route-3).
# The run-time SRAM LEF gives each input pin 0.06 um2 of gate, so nets into the SRAMs are repaired too.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_setup.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/placement_padding.tcl
