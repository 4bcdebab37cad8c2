# Netlist checks: four-state simulation after reset, the reset-domain rule and the scan shift
CHECK_NETLIST ?= build/flow/results/sky130hd/rasterizer/base/1_2_yosys.v

.PHONY: xcheck reset-domains scan-sim

xcheck:
	scripts/xcheck_sim.sh $(CHECK_NETLIST)

reset-domains:
	scripts/check_reset_domains.tcl $(CHECK_NETLIST)

# Clock tree: arrival, skew and slew at every sink, each corner and mode. The last line is CLOCK CHECK PASS, OPEN
# with the pending keys that some run missed, or FAIL where a run missed a target that is not pending or ended
# without a verdict.
CHECK_ODB ?= build/flow/results/sky130hd/rasterizer/base/4_cts.odb
# A routed database is timed with the sign-off run's parasitics (folder of CORNER.spef); empty means estimated
CLOCK_SPEF_DIR ?=
CLOCK_CORNERS ?= slow fast typical
CLOCK_MODES ?= func shift
CLOCK_SDC_DIR ?= constraints

.PHONY: clock-check

clock-check:
	@failed=; open=; \
	for corner in $(CLOCK_CORNERS); do \
	    for mode in $(CLOCK_MODES); do \
	        out=$$(CHECK_ODB=$(CHECK_ODB) CHECK_CORNER=$$corner CHECK_SDC=$(CLOCK_SDC_DIR)/$$mode.sdc CHECK_SPEF_DIR=$(CLOCK_SPEF_DIR) \
	               RASTERIZER_ROOT=$(CURDIR) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	               openroad -no_init -no_splash -threads 1 -exit scripts/check_clocks.tcl 2>&1); \
	        echo "$$out" | grep -v '^\[WARNING STA-1'; \
	        last=$$(echo "$$out" | tail -1); \
	        case "$$last" in \
	            "CLOCKS PASS "*) ;; \
	            "CLOCKS OPEN "*) open="$$open $${last#*: }";; \
	            *) failed="$$failed $$corner/$$mode";; \
	        esac; \
	    done; \
	done; \
	open=$$(echo $$open | tr ' ' '\n' | sort -u | tr '\n' ' ' | sed 's/ $$//'); \
	if [ -n "$$failed" ]; then echo "CLOCK CHECK FAIL:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "CLOCK CHECK OPEN: $$open"; else echo "CLOCK CHECK PASS"; fi

# Diagnostic, not a check: register clock arrival by tap and the trunk's arrivals, slews and routed layers, at the
# slow corner in the func mode (scripts/clock_taps.tcl). Its verdict lines are the clock check's.
.PHONY: clock-taps
clock-taps:
	CHECK_ODB=$(CHECK_ODB) CHECK_CORNER=slow CHECK_SDC=$(CLOCK_SDC_DIR)/func.sdc CHECK_SPEF_DIR=$(CLOCK_SPEF_DIR) \
	CLOCK_TAP_REPORT=1 RASTERIZER_ROOT=$(CURDIR) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	openroad -no_init -no_splash -threads 1 -exit scripts/check_clocks.tcl 2>&1 | grep -v '^\[WARNING STA-1'

# The chain lengths come from the stitching, beside the database
SCAN_DESIGN ?= build/flow/results/sky130hd/rasterizer/base/3_place.odb

scan-sim:
	scripts/scan_shift_sim.sh $(SCAN_DESIGN)

# Diagnostic for the antenna row: SRAM inputs over the ratio with the diffusion that their net carries
.PHONY: sram-antennas
sram-antennas:
	CHECK_ODB=$(CHECK_ODB) CHECK_WORK=build/checks/sram-antennas \
	CHECK_TECH_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	CHECK_CELL_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	openroad -no_init -no_splash -threads 4 -exit scripts/sram_antenna_diffusion.tcl

# Placement picture coloured by unit, for the run records
PICTURE_ODB ?= $(FLOW_RESULTS)/3_5_place_dp.odb
PICTURE_OUT ?= runs/placement_units.png

.PHONY: placement-picture
placement-picture:
	openroad -python -no_init -no_splash scripts/placement_units.py $(PICTURE_ODB) $(PICTURE_OUT) \
	    $(if $(PICTURE_TITLE),--title "$(PICTURE_TITLE)")

# Ten worst setup path groups at the slow corner and five hold groups at the fast corner, by unit and register, on a
# global-routed database. The script runs under the flow's config, which exports CORNERS and each corner's Liberty
# files.
PATH_ODB ?= $(FLOW_RESULTS)/5_1_grt.odb
PATH_SDC ?= $(basename $(PATH_ODB)).sdc
PATH_GROUPS_RUN = PATH_ODB=$(PATH_ODB) PATH_SDC=$(PATH_SDC) openroad -no_init -no_splash -threads 4 -exit scripts/path_groups.tcl

.PHONY: path-groups
path-groups:
	@$(MAKE) -s --no-print-directory -f flow/config.mk WORK_HOME=$(FLOW_WORK) --eval 'path-groups: ; $(PATH_GROUPS_RUN)' path-groups
