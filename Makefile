# Rasterizer block: RTL checks, bench, flow and sign-off
PYTHON ?= /usr/bin/python3
SIGNOFF_CONFIG := signoff/rasterizer.toml
JOBS ?= 4

.PHONY: all test ci function-checks flow-checks model-test cases formal bench mutants coverage early signoff clean

all: test

# CI entry point, named in the README; the function checks and the flow can run side by side (make -j2)
test ci: model-test function-checks flow-checks

function-checks: bench

flow-checks: ci-place
	$(MAKE) early floorplan-check

model-test:
	$(PYTHON) -m pytest -q tests

cases:
	$(PYTHON) model/make_cases.py tests/cases
	$(PYTHON) tests/make_cases.py tests/cases

formal:
	sby -f -d build/formal/accumulator_buffer formal/accumulator_buffer.sby

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff-bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only mutants --out build/signoff-mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only coverage --out build/signoff-coverage

early:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff-early

# Sign-off of the final design: the flow to GDS and the ECO on it, the sign-off command on every group and mode, then the
# project's own checks, then Revision B's ECO, its sign-off and its own checks. Every step runs even where one before it failed, and the target fails if any did.
# Each check reads the final design here unless its own variable is given (make signoff SCAN_DESIGN=...).
SIGNOFF_RUN ?= signoff run $(SIGNOFF_CONFIG) -j $(JOBS)
SIGNOFF_LOGS := build/signoff-checks
OWN_CHECKS := xcheck reset-domains scan-sim clock-check floorplan-check
# Revision B is made by ECO on the base's routed database and signed off with its own configuration.
REVB_STEPS := eco-revb signoff-revb revb-checks

signoff: CHECK_NETLIST = $(ECO_RESULTS)/6_final.v
signoff: SCAN_DESIGN = $(ECO_RESULTS)/6_final.odb
signoff: CHECK_ODB = $(ECO_RESULTS)/6_final.odb
signoff: CLOCK_SPEF_DIR = build/signoff/rasterizer/parasitics
signoff: FLOORPLAN_CHECK_ODB = $(ECO_RESULTS)/6_final.odb

signoff: eco-base
	@mkdir -p $(SIGNOFF_LOGS); \
	rm -f $(SIGNOFF_LOGS)/*.status; \
	{ $(SIGNOFF_RUN); echo $$? > $(SIGNOFF_LOGS)/signoff.status; } 2>&1 | tee $(SIGNOFF_LOGS)/signoff.log; \
	for check in $(OWN_CHECKS); do \
	    { $(MAKE) --no-print-directory $$check CHECK_NETLIST=$(CHECK_NETLIST) SCAN_DESIGN=$(SCAN_DESIGN) \
	          CHECK_ODB=$(CHECK_ODB) CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) FLOORPLAN_CHECK_ODB=$(FLOORPLAN_CHECK_ODB); \
	      echo $$? > $(SIGNOFF_LOGS)/$$check.status; } 2>&1 | tee $(SIGNOFF_LOGS)/$$check.log; \
	done; \
	for step in $(REVB_STEPS); do \
	    { $(MAKE) --no-print-directory $$step; echo $$? > $(SIGNOFF_LOGS)/$$step.status; } 2>&1 \
	        | tee $(SIGNOFF_LOGS)/$$step.log; \
	done; \
	status=0; \
	echo; \
	for step in signoff $(OWN_CHECKS) $(REVB_STEPS); do \
	    code=$$(cat $(SIGNOFF_LOGS)/$$step.status 2>/dev/null); \
	    verdict=$$(grep -E '^[A-Z][A-Z ]*[A-Z](:| PASS| OPEN| FAIL| PARTIAL| ERROR)' $(SIGNOFF_LOGS)/$$step.log | tail -1); \
	    if [ "$$code" = 0 ]; then result=pass; else result=FAIL; status=1; fi; \
	    printf '%-16s %-4s  %s\n' $$step $$result "$$verdict"; \
	done; \
	exit $$status

# Revision B, by ECO on the base's routed database
.PHONY: eco
eco: eco-revb

clean:
	rm -rf build/*

include $(wildcard mk/*.mk)
