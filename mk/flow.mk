# Physical flow: ORFS from synthesis to detailed placement, with the team's hooks in flow/

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/sky130hd/rasterizer/base
FLOW_REPORTS := $(FLOW_WORK)/reports/sky130hd/rasterizer/base
FLOW_LOGS := $(FLOW_WORK)/logs/sky130hd/rasterizer/base
# The flow reads a mirror of rtl/, flow/ and constraints/ in which only files that changed in content get new
# dates, so a stage re-runs when its inputs change, not when the checkout is laid anew.
FLOW_SRC := $(FLOW_WORK)/src
ORFS := $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_SRC)/flow/config.mk \
        WORK_HOME=$(FLOW_WORK) NUM_CORES=8
OPENROAD_RUN := openroad -no_init -no_splash -threads 8 -exit

# Run-time copies of the SRAM views
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
KIT_COPIES := $(FLOW_WORK)/kit/$(SRAM).lef $(FLOW_WORK)/kit/$(SRAM)_TT_1p8V_25C.lib

# The SRAM's 0.04 ns input transition limit stops repair at the slow corner; the SDC sets the limit instead.
$(FLOW_WORK)/kit/$(SRAM)_TT_1p8V_25C.lib: $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	mkdir -p $(dir $@)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# The LEF carries no antenna data, so every input pin gets the gate area that the flow repairs against.
$(FLOW_WORK)/kit/$(SRAM).lef: $(SRAM_KIT)/lef/$(SRAM).lef
	mkdir -p $(dir $@)
	sed '/DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

.PHONY: flow-kit flow-src synth floorplan place place-global cts route finish ci-place floorplan-check flow-clean

flow-src:
	scripts/mirror_sources.sh $(FLOW_SRC)

flow-kit: $(KIT_COPIES) flow-src

synth: flow-kit
	$(ORFS) synth

floorplan: flow-kit
	$(ORFS) floorplan

place-global: flow-kit
	$(ORFS) 3_3_place_gp

place: flow-kit
	$(ORFS) place

cts: flow-kit
	$(ORFS) cts

# Global and detailed routing, fill cells, then the final database, netlist and GDS
route: flow-kit
	$(ORFS) route

finish: flow-kit
	$(ORFS) finish

# CI: synthesis through global placement, then the constraint, macro and supply checks in every mode
CI_SDCS := constraints/func.sdc constraints/shift.sdc flow/rasterizer.sdc

ci-place: place-global
	for sdc in $(CI_SDCS); do \
	    CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_SDC=$$sdc \
	    CHECK_SRAM_LIB=$(FLOW_WORK)/kit/$(SRAM)_TT_1p8V_25C.lib RASTERIZER_ROOT=$(CURDIR) \
	    $(OPENROAD_RUN) flow/ci_checks.tcl || exit 1; \
	done

FLOORPLAN_CHECK_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
FLOORPLAN_CHECK_CONFIG ?= flow/config.mk

floorplan-check:
	CHECK_ODB=$(FLOORPLAN_CHECK_ODB) CHECK_CONFIG=$(FLOORPLAN_CHECK_CONFIG) \
	$(OPENROAD_RUN) scripts/check_floorplan.tcl

flow-clean:
	rm -rf $(FLOW_WORK)

# Repair of the base's routed design against the parasitics that sign-off extracts from it, one class at a
# time (flow/eco.tcl), in two rounds: the first repairs the base into variant eco1, the second repairs eco1
# against its own extracted parasitics into variant eco. The eco variant is the base's final database:
# sign-off, the own checks, the views and Revision B read it. The variants have no earlier stages, so their
# reports and GDS are made by do- targets.
ECO1_RESULTS := $(FLOW_WORK)/results/sky130hd/rasterizer/eco1
ECO1_REPORTS := $(FLOW_WORK)/reports/sky130hd/rasterizer/eco1
ECO_RESULTS := $(FLOW_WORK)/results/sky130hd/rasterizer/eco
ECO_INPUT := build/signoff-eco-input
ECO2_INPUT := build/signoff-eco2-input
ECO_SPEF_DIR ?= $(ECO_INPUT)/parasitics

.PHONY: eco-base
eco-base: finish
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.odb

$(ECO1_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.odb $(FLOW_SRC)/flow/eco.tcl $(FLOW_SRC)/flow/eco_session.tcl \
                             $(FLOW_SRC)/flow/eco_clock_balance.tcl $(FLOW_SRC)/flow/clock_guides.tcl
	signoff run $(SIGNOFF_CONFIG) -D variant=base -j $(JOBS) --only parasitics --out $(ECO_INPUT)
	$(ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(FLOW_SRC)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_ROUND=1 ECO_INPUT_ODB=$(FLOW_RESULTS)/6_final.odb ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR)) \
	    ECO_ROUTE_DRC=$(FLOW_REPORTS)/5_route_drc.rpt
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/5_route.sdc
	cp $(FLOW_RESULTS)/scan_chains.txt $(ECO1_RESULTS)/
	$(ORFS) FLOW_VARIANT=eco1 do-6_final.sdc do-6_report do-gds

$(ECO_RESULTS)/6_final.odb: $(ECO1_RESULTS)/6_final.odb $(FLOW_SRC)/flow/eco.tcl $(FLOW_SRC)/flow/eco_far_loads.tcl \
                            $(FLOW_SRC)/flow/eco_clock_balance.tcl $(FLOW_SRC)/flow/clock_guides.tcl \
                            $(FLOW_SRC)/flow/eco_session.tcl $(FLOW_SRC)/flow/eco_routed_repair.tcl
	signoff run $(SIGNOFF_CONFIG) -D variant=eco1 -j $(JOBS) --only parasitics --out $(ECO2_INPUT)
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_SRC)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_ROUND=2 ECO_INPUT_ODB=$(ECO1_RESULTS)/6_final.odb ECO_SPEF_DIR=$(abspath $(ECO2_INPUT))/parasitics \
	    ECO_ROUTE_DRC=$(ECO1_REPORTS)/eco_route_drc.rpt ECO_ANTENNA_REPORT=$(ECO1_REPORTS)/eco_antennas.log
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO1_RESULTS)/scan_chains.txt $(ECO_RESULTS)/
	$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

# Trials on the final base, outside make eco-base and sign-off: the clock tree's upper nets routed again on
# higher layers, and tap nets with many loads split (flow/eco_clock_routes.tcl, record runs/eco_clock_routes.rst).
# Runs eco-28 to eco-33 used NUM_CORES=6, e.g. make eco-clock-trial ECO_CLOCK_NETS='clock_t*' ECO_CLOCK_MIN_LAYER=met2.
CLOCK_TRIAL ?= eco3
ECO_CLOCK_NETS ?= *
ECO_CLOCK_MIN_LAYER ?= met3
ECO_CLOCK_SPLIT ?= 0
CLOCK_TRIAL_CORES ?= 6

.PHONY: eco-clock-trial
eco-clock-trial: flow-kit flow/eco_session.tcl
	rm -rf $(FLOW_WORK)/results/sky130hd/rasterizer/$(CLOCK_TRIAL) $(FLOW_WORK)/logs/sky130hd/rasterizer/$(CLOCK_TRIAL) \
	    $(FLOW_WORK)/reports/sky130hd/rasterizer/$(CLOCK_TRIAL) $(FLOW_WORK)/objects/sky130hd/rasterizer/$(CLOCK_TRIAL)
	$(ORFS) NUM_CORES=$(CLOCK_TRIAL_CORES) FLOW_VARIANT=$(CLOCK_TRIAL) run RUN_SCRIPT=$(FLOW_SRC)/flow/eco_clock_routes.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco ECO_INPUT_ODB=$(ECO_RESULTS)/6_final.odb ECO_CLOCK_NETS='$(ECO_CLOCK_NETS)' \
	    ECO_CLOCK_MIN_LAYER=$(ECO_CLOCK_MIN_LAYER) ECO_CLOCK_SPLIT=$(ECO_CLOCK_SPLIT) $(if $(ECO_GUIDES_ONLY),ECO_GUIDES_ONLY=1)

# Hand-off views of a routed revision: GDS, abstract LEF, netlist, pin order, a timing model for each corner,
# SPEF for each corner as the sign-off run extracted it, and the mode SDCs. Each timing model is written in a
# session of its own (flow/views.tcl).
VIEWS := build/views
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# $(call write_views,REVISION,ODB,GDS,SPEF_DIR,SDC_FUNC,SDC_SHIFT)
define write_views
	for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS)/$(1) VIEW_ODB=$(2) VIEW_SPEF_DIR=$(4) VIEW_SDC=$(5) \
	    VIEW_SRAM_LIB=$(FLOW_WORK)/kit/$(SRAM)_TT_1p8V_25C.lib $(OPENROAD_RUN) flow/views.tcl \
	        > $(VIEWS)/$(1)/views_$$corner.log 2>&1 || { tail -20 $(VIEWS)/$(1)/views_$$corner.log; exit 1; }; \
	    cp $(4)/$$corner.spef $(VIEWS)/$(1)/rasterizer_$$corner.spef || exit 1; \
	done
	cp $(3) $(VIEWS)/$(1)/rasterizer.gds
	cp $(5) $(VIEWS)/$(1)/rasterizer_func.sdc
	cp $(6) $(VIEWS)/$(1)/rasterizer_shift.sdc
endef

.PHONY: views views-base views-revb
views: views-base views-revb

views-base:
	mkdir -p $(VIEWS)/base
	$(call write_views,base,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.gds,$(abspath build/signoff/rasterizer/parasitics),constraints/func.sdc,constraints/shift.sdc)

views-revb:
	mkdir -p $(VIEWS)/revb
	$(call write_views,revb,$(REVB_RESULTS)/6_final.odb,$(REVB_RESULTS)/6_final.gds,$(abspath $(REVB_SIGNOFF)/parasitics),$(REVB_SRC)/constraints/func.sdc,$(REVB_SRC)/constraints/shift.sdc)

# The integration trial: each revision's LEF and timing models in a small wrapper, one corner a session
.PHONY: views-trial
views-trial:
	for revision in base revb; do for corner in $(VIEW_CORNERS); do \
	    VIEWS_DIR=$(VIEWS)/$$revision VIEW_CORNER=$$corner $(OPENROAD_RUN) tests/views/trial.tcl \
	        > $(VIEWS)/$$revision/trial_$$corner.log 2>&1 || exit 1; \
	done; done

# The README's layout picture: the final base's routing image (the ECO's report), scaled down with ImageMagick
.PHONY: layout-picture
layout-picture:
	convert $(FLOW_WORK)/reports/sky130hd/rasterizer/eco/final_routing.webp.png -resize 1600x -strip -colors 128 runs/layout.png
