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

signoff: xcheck reset-domains
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS)

clean:
	rm -rf build/*

include $(wildcard mk/*.mk)
