# cliffside-xpic build entry points
SHELL := /bin/bash
NUM_CORES ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff

include flow.mk

.PHONY: check function lane-bench bench vectors early floorplan-check signoff own-checks views picture clean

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

# From a clean checkout to GDS, then the full sign-off run (figures into
# runs/signoff.csv) and the project's own checks on the final database. Every
# step runs; the target fails when any of them failed.
signoff: gds
	@failed=""; \
	$(SIGNOFF) run signoff/xpic.toml --record -j $(NUM_CORES) --out build/signoff/full || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	echo "make signoff: failed:$${failed:- none}"; test -z "$$failed"

# the project's own checks of the final database, for what signoff does not measure
own-checks:
	@failed=""; \
	scripts/scan_shift.sh $(RESULTS)/6_final.odb || failed="$$failed scan_shift"; \
	scripts/xprop_reset.sh $(RESULTS)/6_final.v || failed="$$failed xprop_reset"; \
	$(PYTHON) scripts/check_netlist.py $(RESULTS)/6_final.odb --planned 46000 || failed="$$failed check_netlist"; \
	$(PYTHON) scripts/check_floorplan.py --db $(RESULTS)/6_final.odb --config $(FLOW_CONFIG) || failed="$$failed check_floorplan"; \
	echo "own checks: failed:$${failed:- none}"; test -z "$$failed"

# the README's picture, from the final database
picture:
	test -s $(RESULTS)/6_final.odb
	openroad -python -no_splash -exit scripts/layout_units.py $(RESULTS)/6_final.odb runs/layout.png
	test -s runs/layout.png
