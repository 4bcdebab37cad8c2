# Revision B: ECO on the base's routed database, with its own constraints, sign-off and checks

REVB_SRC := $(FLOW_WORK)/src-revb
REVB_RESULTS := $(FLOW_WORK)/results/sky130hd/rasterizer/revb
REVB_BASE_ODB ?= $(ECO_RESULTS)/6_final.odb
REVB_SPEF_DIR ?= build/signoff/rasterizer/parasitics
REVB_CORES ?= 8
REVB_ORFS := $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(REVB_SRC)/flow/config.mk \
             WORK_HOME=$(FLOW_WORK) NUM_CORES=$(REVB_CORES) FLOW_VARIANT=revb
REVB_CONFIG ?= signoff/rasterizer_revb.toml
REVB_SIGNOFF ?= build/signoff-revb
REVB_JOBS ?= 8

.PHONY: revb-src eco-revb signoff-revb revb-checks

# The flow's inputs with the Revision B budgets patched into copies of the mode constraints
revb-src:
	scripts/mirror_sources.sh $(REVB_SRC)
	patch -s -d $(REVB_SRC) -p1 < eco/revb_constraints.patch

# Each attempt starts from the base. One that stops with findings for the next (revb_reroute.txt grew) is run
# again, up to eight in all. The final stage's own targets (gds among them) would rebuild the variant from
# synthesis, since it has no earlier results, so the report and the GDS are made by their do- targets.
eco-revb: flow-kit revb-src flow/eco_session.tcl flow/eco_routed_repair.tcl
	rm -f $(REVB_RESULTS)/6_1_fill.odb $(REVB_RESULTS)/6_1_fill.sdc $(REVB_RESULTS)/revb_reroute.txt
	@for attempt in 1 2 3 4 5 6 7 8; do \
	    before=$$(cat $(REVB_RESULTS)/revb_reroute.txt 2>/dev/null | wc -l); \
	    $(REVB_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/revb.tcl RUN_LOG_NAME_STEM=6_0_revb_$$attempt \
	        ECO_INPUT_ODB=$(abspath $(REVB_BASE_ODB)) REVB_SPEF_DIR=$(abspath $(REVB_SPEF_DIR)) && break; \
	    after=$$(cat $(REVB_RESULTS)/revb_reroute.txt 2>/dev/null | wc -l); \
	    [ $$after -gt $$before ] || exit 1; \
	done; \
	test -f $(REVB_RESULTS)/6_1_fill.odb
	cp $(REVB_RESULTS)/6_1_fill.sdc $(REVB_RESULTS)/5_route.sdc
	cp $(dir $(REVB_BASE_ODB))scan_chains.txt $(REVB_RESULTS)/
	$(REVB_ORFS) do-6_final.sdc do-6_report do-gds

signoff-revb: revb-src
	signoff run $(REVB_CONFIG) -j $(REVB_JOBS) --out $(REVB_SIGNOFF)

# The project's own checks on Revision B's final layout, the clock check with Revision B's mode constraints and
# the floorplan check with the coverage pins on the south edge. Every check runs, the target fails if any did, and
# the last line gives the verdict of all four with the pending keys of their open misses.
REVB_CHECKS := xcheck scan-sim clock-check floorplan-check
REVB_CHECK_LOGS ?= build/checks/revb

revb-checks: revb-src
	@mkdir -p $(REVB_CHECK_LOGS); \
	failed=; verdicts=; \
	for check in $(REVB_CHECKS); do \
	    log=$(REVB_CHECK_LOGS)/$$check.log; \
	    { SCAN_WORK=build/scan/revb XCHECK_WORK=build/xcheck/revb CHECK_COVERAGE_EDGE=south \
	      $(MAKE) --no-print-directory $$check CHECK_NETLIST=$(REVB_RESULTS)/6_final.v \
	          SCAN_DESIGN=$(REVB_RESULTS)/6_final.odb CHECK_ODB=$(REVB_RESULTS)/6_final.odb \
	          CLOCK_SPEF_DIR=$(REVB_SIGNOFF)/parasitics CLOCK_SDC_DIR=$(REVB_SRC)/constraints FLOORPLAN_CHECK_ODB=$(REVB_RESULTS)/6_final.odb; \
	      echo $$? > $$log.status; } 2>&1 | tee $$log; \
	    line=$$(grep -E '^[A-Z][A-Z ]*[A-Z] (PASS|OPEN|FAIL)' $$log | tail -1); \
	    case "$$(cat $$log.status):$$line" in \
	        0:*[A-Z]" PASS"*) word=PASS;; \
	        0:*[A-Z]" OPEN"*) word=OPEN;; \
	        *) word=FAIL; failed="$$failed $$check";; \
	    esac; \
	    verdicts="$$verdicts, $$check $$word"; \
	done; \
	open=$$(cat $(addprefix $(REVB_CHECK_LOGS)/,$(addsuffix .log,$(REVB_CHECKS))) | \
	        sed -n 's/^OPEN .*(\([a-z0-9_]*\) is pending)$$/\1/p' | sort -u | xargs); \
	verdicts=$${verdicts#, }; \
	if [ -n "$$failed" ]; then echo "REVISION B CHECKS FAIL:$$failed ($$verdicts)"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "REVISION B CHECKS OPEN: $$open ($$verdicts)"; \
	else echo "REVISION B CHECKS PASS ($$verdicts)"; fi
