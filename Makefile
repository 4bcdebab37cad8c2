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
	$(MAKE) --no-print-directory signoff-summary

# A line for each step of the last make signoff, from its logs: the sign-off's own verdict word, pass, open with
# the pending keys, or FAIL where the step failed or left no verdict line. Open items do not fail the target.
.PHONY: signoff-summary
signoff-summary:
	@status=0; \
	echo; \
	for step in signoff $(OWN_CHECKS) $(REVB_STEPS); do \
	    log=$(SIGNOFF_LOGS)/$$step.log; \
	    code=$$(cat $(SIGNOFF_LOGS)/$$step.status 2>/dev/null); \
	    code=$${code:-missing}; \
	    keys=$$(sed -n 's/^OPEN .*(\([a-z0-9_]*\) is pending)$$/\1/p' $$log 2>/dev/null | sort -u | xargs); \
	    case $$step in \
	        signoff*) line=$$(grep '^SIGNOFF [A-Z]' $$log 2>/dev/null | tail -1); \
	                  word=$$(echo "$$line" | awk '{print $$2}');; \
	        eco-revb) line=$$(grep '^Revision B: cells added' $$log 2>/dev/null | tail -1); \
	                  word=$${line:+pass};; \
	        *)        line=$$(grep -E '^[A-Z][A-Z ]*[A-Z](:| PASS| OPEN| FAIL)' $$log 2>/dev/null | tail -1); \
	                  case "$$line" in \
	                      *[A-Z]" FAIL"*) word=FAIL;; \
	                      *[A-Z]" OPEN"*) word=open;; \
	                      *[A-Z]" PASS"*) word=pass;; \
	                      *) word=;; \
	                  esac; \
	                  if [ -n "$$keys" ] && [ "$$word" != FAIL ]; then word=open; fi;; \
	    esac; \
	    if [ -z "$$line" ]; then word=FAIL; line="no verdict line in $$log (status $$code)"; fi; \
	    if [ "$$code" != 0 ] && [ "$$word" != FAIL ]; then \
	        case $$step in signoff*) ;; *) word=FAIL; line="status $$code after $$line";; esac; \
	    fi; \
	    if [ "$$code" != 0 ] || [ "$$word" = FAIL ] || [ -z "$$word" ]; then word=$${word:-FAIL}; status=1; fi; \
	    if [ "$$word" = open ] && [ -n "$$keys" ]; then line="pending $$keys"; fi; \
	    printf '%-16s %-4s  %s\n' $$step $$word "$$line"; \
	done; \
	exit $$status

# Revision B, by ECO on the base's routed database
.PHONY: eco
eco: eco-revb

clean:
	rm -rf build/*

include $(wildcard mk/*.mk)
