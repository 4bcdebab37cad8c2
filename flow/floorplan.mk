# Floorplan, macro row, pins, taps and power grid
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export TAPCELL_TCL        = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl
export IO_CONSTRAINTS     = $(FLOW_DIR)/pins.tcl
export MIN_ROUTING_LAYER  = met1
export MAX_ROUTING_LAYER  = met4
export IO_PLACER_H        = met3
export IO_PLACER_V        = met2
