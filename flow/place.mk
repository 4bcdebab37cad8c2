# Global placement, channels and scan, repair and legalization
export PLACE_DENSITY          = 0.55
# The port buffers default to the kit's delay buffer (clkdlybuf4s15), which costs half a nanosecond.
export BUFFER_PORTS_ARGS      = -buffer_cell sky130_fd_sc_hd__buf_2
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The placer's routability inflation is bounded. On the frozen RTL it otherwise inflated the cells by 221% and
# doubled the wire length (run place-9); with the bound it inflated them by 25% (run place-11).
export GLOBAL_PLACEMENT_ARGS  = -routability_max_inflation_ratio 1.5
# Buffers from the early timing-driven pass sit on nets that later shrink, so only the late pass keeps its own.
export GPL_KEEP_OVERFLOW      = 0.3
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/global_place_done.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/placement_repair.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/placement_padding.tcl
export HOLD_SLACK_MARGIN      = 0.05
export SKIP_REPORT_METRICS    = 0
# The placement improver is off. With rows below the SRAMs its own check found 1,989 edge spacing violations in
# a placement that check_placement passes, and it then moved cells onto the SRAMs, so legalization failed
# (DPL-0033, run place-18). Without the row pieces under the macros it moved nothing. Those rows hold the
# buffers of the SRAMs' bottom pins. In route-10 its global swaps took 3.84% off its wire objective.
export ENABLE_DPO = 0
