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

include $(FLOW_DIR)/synth.mk

# Settings of each stage are in its own file, and the files and hooks are inputs of their stages, so that an edit
# re-runs the stage it changes and every stage after it
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk

FLOW_RESULTS_DIR = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/base
$(FLOW_RESULTS_DIR)/1_2_yosys.v: $(FLOW_DIR)/synth.mk $(FLOW_DIR)/synth_area.tcl $(FLOW_DIR)/abc_area_units.script
$(FLOW_RESULTS_DIR)/1_synth.odb: $(FLOW_SDC) $(RASTERIZER_ROOT)/constraints/func.sdc
$(FLOW_RESULTS_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/floorplan.mk $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan_replace.tcl \
                                        $(FLOW_DIR)/pins.tcl
$(FLOW_RESULTS_DIR)/2_3_floorplan_tapcell.odb: $(FLOW_DIR)/tapcell.tcl
$(FLOW_RESULTS_DIR)/2_4_floorplan_pdn.odb: $(FLOW_DIR)/pdn.tcl
$(FLOW_RESULTS_DIR)/3_3_place_gp.odb: $(FLOW_DIR)/place.mk $(FLOW_DIR)/global_place_done.tcl $(FLOW_DIR)/channels.tcl \
                                      $(FLOW_DIR)/scan_enable_tree.tcl $(FLOW_DIR)/scan_chains.tcl $(FLOW_DIR)/resolve_region.tcl \
                                      $(FLOW_DIR)/sram_input_buffers.tcl $(FLOW_DIR)/macro_pin_location.tcl
$(FLOW_RESULTS_DIR)/3_4_place_resized.odb: $(FLOW_DIR)/placement_repair.tcl
$(FLOW_RESULTS_DIR)/3_5_place_dp.odb: $(FLOW_DIR)/placement_padding.tcl
$(FLOW_RESULTS_DIR)/4_1_cts.odb: $(FLOW_DIR)/cts.mk $(FLOW_DIR)/clock_tree.tcl $(FLOW_DIR)/clock_gate_clones.tcl \
                                  $(FLOW_DIR)/clock_trunk.tcl $(FLOW_DIR)/post_cts.tcl $(FLOW_DIR)/macro_pin_location.tcl
$(FLOW_RESULTS_DIR)/5_1_grt.odb: $(FLOW_DIR)/route.mk $(FLOW_DIR)/global_route_setup.tcl $(FLOW_DIR)/global_route_repair.tcl \
                                  $(FLOW_DIR)/macro_clearance.tcl
$(FLOW_RESULTS_DIR)/5_2_route.odb: $(FLOW_DIR)/route.mk $(FLOW_DIR)/detail_route_setup.tcl $(FLOW_DIR)/sram_pin_corridors.tcl \
                                    $(FLOW_DIR)/detail_route_done.tcl $(FLOW_DIR)/placement_padding.tcl \
                                    $(FLOW_DIR)/sram_pin_tracks.tcl $(FLOW_DIR)/trunk_guides.tcl \
                                    $(FLOW_DIR)/clock_guides.tcl
