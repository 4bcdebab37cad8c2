# Rasterizer block on sky130hd, ORFS settings from synthesis to detailed placement

export DESIGN_NAME = rasterizer
export PLATFORM    = sky130hd

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export RASTERIZER_ROOT := $(abspath $(FLOW_DIR)/..)
KIT_COPIES    = $(WORK_HOME)/kit
SRAM          = sky130_sram_2kbyte_1rw1r_32x512_8
KIT_LIB_DIR   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export NUM_CORES = 8

# Sources and constraints
export VERILOG_FILES = $(RASTERIZER_ROOT)/rtl/rasterizer_pkg.sv \
                       $(filter-out %/rasterizer_pkg.sv,$(sort $(wildcard $(RASTERIZER_ROOT)/rtl/*.sv)))
export SDC_FILE      = $(FLOW_DIR)/rasterizer.sdc
export FLOW_SDC      = $(FLOW_DIR)/rasterizer.sdc

# SRAM views: run-time copies, made by mk/flow.mk
export ADDITIONAL_LEFS = $(KIT_COPIES)/$(SRAM).lef
export ADDITIONAL_LIBS = $(KIT_COPIES)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# Corners for timing and repair
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Synthesis settings are in synth.mk, so that only an edit there re-runs synthesis
include $(FLOW_DIR)/synth.mk

# Floorplan
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export TAPCELL_TCL        = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl
export IO_CONSTRAINTS     = $(FLOW_DIR)/pins.tcl
export MIN_ROUTING_LAYER  = met1
export MAX_ROUTING_LAYER  = met4
export IO_PLACER_H        = met3
export IO_PLACER_V        = met2

# Placement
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

# The settings and hooks are inputs of their stages
FLOW_RESULTS_DIR = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/base
$(FLOW_RESULTS_DIR)/1_2_yosys.v: $(FLOW_DIR)/synth.mk
$(FLOW_RESULTS_DIR)/1_synth.odb: $(FLOW_SDC) $(RASTERIZER_ROOT)/constraints/func.sdc
$(FLOW_RESULTS_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan_replace.tcl $(FLOW_DIR)/pins.tcl
$(FLOW_RESULTS_DIR)/2_3_floorplan_tapcell.odb: $(FLOW_DIR)/tapcell.tcl
$(FLOW_RESULTS_DIR)/2_4_floorplan_pdn.odb: $(FLOW_DIR)/pdn.tcl
$(FLOW_RESULTS_DIR)/3_3_place_gp.odb: $(FLOW_DIR)/global_place_done.tcl $(FLOW_DIR)/channels.tcl $(FLOW_DIR)/scan_enable_tree.tcl $(FLOW_DIR)/scan_chains.tcl
$(FLOW_RESULTS_DIR)/3_4_place_resized.odb: $(FLOW_DIR)/placement_repair.tcl
$(FLOW_RESULTS_DIR)/3_5_place_dp.odb: $(FLOW_DIR)/placement_padding.tcl

# Clock tree
# Clock gates are copied next to their loads and clk gets a trunk of its own before the tree (clock_tree.tcl), so
# the builder works below the six taps and on aclk only. Its own delay buffers are off: the post-tree hook
# balances the gates and the ungated leaves of both clocks to one mean arrival instead.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -macro_clustering_size 8 -macro_clustering_max_diameter 300 -no_insertion_delay \
                  -clk_nets "clock_tap_west_0 clock_tap_west_1 clock_tap_west_2 clock_tap_east_0 clock_tap_east_1 clock_tap_east_2 aclk"
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_tree.tcl
# The post-tree hook merges each tap with the builder's first buffer, balances the gates and aclk to clk, reads
# the SDC again with the tree built, then repairs setup and hold at both corners.
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

$(FLOW_RESULTS_DIR)/4_1_cts.odb: $(FLOW_DIR)/clock_tree.tcl $(FLOW_DIR)/clock_gate_clones.tcl \
                                  $(FLOW_DIR)/clock_trunk.tcl $(FLOW_DIR)/post_cts.tcl

# Routing
# Antennas are repaired by the flow after global routing and again after detailed routing. A 30% ratio margin
# after global routing put 3,315 diodes in and stopped incremental routing on congestion (GRT-0232, run route-3).
# The run-time SRAM LEF gives each input pin 0.06 um2 of gate, so nets into the SRAMs are repaired too.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_setup.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/placement_padding.tcl
# Detailed routing stops after 8 iterations in this first pass. In run route-4 it went from 110,058 violations to
# 2,028 in ten iterations, and half of them lay in bank 0's channel, where placed cells fill up to 98% of a
# 50 um bin. The remaining violations are left to sign-off's routing and drc checks until the channels get room.
export DETAILED_ROUTE_END_ITERATION = 8
# Each round of antenna repair after detailed routing runs the router again on a layout that still has
# violations, so the first pass keeps the repair after global routing only.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

$(FLOW_RESULTS_DIR)/5_1_grt.odb: $(FLOW_DIR)/global_route_setup.tcl
