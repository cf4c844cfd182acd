# cliffside-xpic build entry points
SHELL := /bin/bash
NUM_CORES ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff

include flow.mk

.PHONY: check function lane-bench bench vectors early floorplan-check signoff views clean

# ci test command
check:
	scripts/ci_steps.sh

function:
	$(SIGNOFF) run signoff/xpic.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

lane-bench:
	scripts/run_lane_bench.sh

bench:
	scripts/run_bench.sh

vectors:
	$(PYTHON) model/gen_lane_vectors.py
	$(PYTHON) tests/gen_cases.py

clean:
	rm -rf build/xpic build/signoff

early:
	$(SIGNOFF) run signoff/xpic.toml --early build/xpic/results/3_3_place_gp.odb --out build/signoff/early

# the floorplan check must fail on its bad case; the placed design is checked by place
floorplan-check: flow-test
