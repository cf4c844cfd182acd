# cliffside-xpic build entry points
SHELL := /bin/bash
NUM_CORES ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff

include flow.mk

.PHONY: check function lane-bench bench vectors early floorplan-check signoff own-checks views picture picture-eco clean
.PHONY: eco-src eco-bench eco-lane-bench eco-synth eco-function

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
# runs/signoff.csv) and the project's own checks on the final database, while
# the ECO revision is built on that database and signed off beside them
# (its log in build/eco-signoff.log, printed at the end). Every step runs;
# the target fails when any of them failed.
signoff: gds
	@failed=""; \
	$(MAKE) --no-print-directory eco-signoff > build/eco-signoff.log 2>&1 & eco=$$!; \
	$(SIGNOFF) run signoff/xpic.toml --record -j $(NUM_CORES) --out build/signoff/full || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	wait $$eco || failed="$$failed eco-signoff"; \
	cat build/eco-signoff.log; \
	echo "make signoff: failed:$${failed:- none}"; test -z "$$failed"

# The ECO revision: its layout on the base's final database, the full sign-off
# run of the patched copy's configuration, and the own checks on its database.
# The run records its figures in the copy's runs/signoff.csv, whose xpic-eco
# rows then replace those of runs/signoff.csv, as the base's run records its own.
eco-signoff:
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-floor
	@failed=""; \
	( cd $(ECO_SRC) && $(SIGNOFF) run signoff/xpic_eco.toml --record -j $(NUM_CORES) --out build/signoff/eco ) || failed="$$failed signoff"; \
	{ grep -v '^xpic-eco,' runs/signoff.csv; grep '^xpic-eco,' $(ECO_SRC)/runs/signoff.csv; } > build/signoff.csv.new && \
		mv build/signoff.csv.new runs/signoff.csv || failed="$$failed record"; \
	$(MAKE) --no-print-directory own-checks RESULTS=$(abspath $(ECO_RESULTS)) || failed="$$failed own-checks"; \
	echo "make eco-signoff: failed:$${failed:- none}"; test -z "$$failed"

# the project's own checks of the final database, for what signoff does not measure
own-checks:
	@failed=""; \
	scripts/scan_shift.sh $(RESULTS)/6_final.odb || failed="$$failed scan_shift"; \
	scripts/xprop_reset.sh $(RESULTS)/6_final.v || failed="$$failed xprop_reset"; \
	$(PYTHON) scripts/check_netlist.py $(RESULTS)/6_final.odb --planned 46000 || failed="$$failed check_netlist"; \
	$(PYTHON) scripts/check_floorplan.py --db $(RESULTS)/6_final.odb --config $(FLOW_CONFIG) || failed="$$failed check_floorplan"; \
	echo "own checks: failed:$${failed:- none}"; test -z "$$failed"

# The kit's extra DRC decks, which every full run leaves out as a release of
# over 10,000 cells does: signoff's drc alone on the final GDS, from a copy of
# the configuration with extra_rules set, written at run time into build/.
.PHONY: drc-extra eco-drc-extra
drc_extra = cd $(1) && mkdir -p build/drc-extra && \
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(2).toml > build/drc-extra/$(2).toml && \
	grep -qx 'extra_rules = true' build/drc-extra/$(2).toml && \
	$(SIGNOFF) run build/drc-extra/$(2).toml --only drc -j $(NUM_CORES) --out build/signoff/drc-extra

drc-extra:
	$(call drc_extra,.,xpic)

# the README's picture, from the final database
picture:
	test -s $(RESULTS)/6_final.odb
	openroad -python -no_splash -exit scripts/layout_units.py $(RESULTS)/6_final.odb runs/layout.png
	test -s runs/layout.png

# the ECO revision's final database, its new cells marked
picture-eco:
	test -s build/xpic-eco/results/6_final.odb
	openroad -python -no_splash -exit scripts/layout_units.py build/xpic-eco/results/6_final.odb runs/layout-eco.png \
		'eco_*' 'u_cfg.floor_cfg*' 'u_cfg.floored_q*'
	test -s runs/layout-eco.png

# Determinant floor ECO. The base sources stay as they are; eco/floor.patch is
# applied to a copy of the tracked files, whose build folder is build/eco/build
# (build/xpic-eco, the ECO revision, and build/xpic, the base that its layout
# starts from, appear in it under their own names).
# The copy's vectors are made by its own generators.
ECO_PATCH = eco/floor.patch
ECO_SRC = build/eco/src
ECO_DONE = build/eco/src.done
ECO_SRC_SUM = build/eco/src.sum

eco-src: $(ECO_DONE)

# The copy is made again when the content of a tracked file (the patch among
# them) changes: the stamp holds their digests and is rewritten only then.
$(ECO_SRC_SUM): FORCE
	@mkdir -p $(@D)
	@git ls-files -z > $@.files || { rm -f $@.files; echo "eco-src: git cannot list the tracked files" >&2; exit 1; }
	@test -s $@.files || { rm -f $@.files; echo "eco-src: no tracked files" >&2; exit 1; }
	@xargs -0 sha256sum < $@.files > $@.new || { rm -f $@.files $@.new; echo "eco-src: a tracked file cannot be read" >&2; exit 1; }
	@rm -f $@.files
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "ECO copy has new inputs"; fi

$(ECO_DONE): $(ECO_SRC_SUM)
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC) build/eco/build build/xpic-eco
	git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(ECO_SRC)
	@patch -d $(ECO_SRC) -p1 --dry-run --fuzz=0 --batch < $(ECO_PATCH) > build/eco/patch.log 2>&1 || \
		{ cat build/eco/patch.log; echo "ERROR: $(ECO_PATCH) does not apply cleanly to the base sources"; exit 1; }
	patch -d $(ECO_SRC) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $(ECO_PATCH)
	ln -s ../build $(ECO_SRC)/build
	ln -sfn ../../xpic-eco build/eco/build/xpic-eco
	ln -sfn ../../xpic build/eco/build/xpic
	cd $(ECO_SRC) && $(PYTHON) model/xpic_model.py > build/model_self_test.log
	cd $(ECO_SRC) && $(PYTHON) model/gen_lane_vectors.py && $(PYTHON) tests/gen_cases.py
	touch $@

eco-bench: $(ECO_DONE)
	cd $(ECO_SRC) && scripts/run_bench.sh

eco-lane-bench: $(ECO_DONE)
	$(ECO_SRC)/scripts/run_lane_bench.sh

# The base flow synthesizes the copy. XPIC_RTL_FILES, which this Makefile
# exports for the base, is cleared so that the copy's design.json is read.
eco-synth: $(STAMPS)/synth.done $(ECO_DONE)
	env -u XPIC_RTL_FILES $(MAKE) --no-print-directory -C $(ECO_SRC) -f flow.mk synth \
		BUILD_DIR=$(CURDIR)/build/xpic-eco NUM_CORES=$(NUM_CORES)
	$(PYTHON) scripts/cell_count.py $(RESULTS)/1_synth.v build/xpic-eco/results/1_synth.v \
		| tee build/xpic-eco/cell_count.txt

eco-drc-extra: $(ECO_DONE)
	$(call drc_extra,$(ECO_SRC),xpic_eco)

eco-function: $(ECO_DONE)
	cd $(ECO_SRC) && $(SIGNOFF) run signoff/xpic_eco.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
		--out build/signoff/function

# The ECO revision's layout. scripts/eco_patch.py compares the patched
# synthesis with the base's final database and writes the edits: the changed
# cones, the new flops on free leaves of their clocks and in the scan chains,
# and repeaters on long nets. flow/eco_floor.tcl applies them, legalizes the
# new cells with all others locked and routes the changed nets; the final
# stage then writes the ECO revision's database and GDS in build/xpic-eco.
ECO_BUILD = build/xpic-eco
ECO_RESULTS = $(ECO_BUILD)/results
ECO_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_PATCH_SCRIPTS = scripts/eco_patch.py scripts/eco_layout.py scripts/eco_prove.py
eco_python = openroad -python -no_splash -exit scripts/eco_patch.py
eco_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(abspath $(1)) \
	RESULTS_DIR=$(abspath $(1))/results LOG_DIR=$(abspath $(1))/logs REPORTS_DIR=$(abspath $(1))/reports \
	OBJECTS_DIR=$(abspath $(1))/objects NUM_CORES=$(NUM_CORES)

.PHONY: eco-floor eco-floor-timing eco-floor-scan eco-signoff
eco-floor: $(ECO_BUILD)/eco/prove.txt

# The layout stages are redone when the content of their inputs changes, as
# the base's stages are (flow.mk): the patch and its stage (floor), then the
# repair rounds (rounds), whose stamp holds the floor's, and the final stage
# (final), whose stamp holds the rounds'. A stamp is rewritten only when its
# content changes, so its date follows the content.
ECO_STAMPS = $(ECO_BUILD)/stamps
eco_floor_inputs = $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(ECO_RESULTS)/1_synth.v $(ECO_PATCH_SCRIPTS) \
	flow/eco_floor.tcl flow/antenna_diodes.tcl eco/loads.txt
eco_rounds_inputs = flow/eco_repair.tcl flow/repeater.tcl $(postroute_inputs)
eco_rounds_after = floor
eco_final_inputs = $(final_inputs)
eco_final_after = rounds
$(ECO_STAMPS)/%.sum: FORCE
	@mkdir -p $(ECO_STAMPS)
	@{ $(if $(eco_$*_after),cat $(ECO_STAMPS)/$(eco_$*_after).sum &&) \
	   for file in $(eco_$*_inputs); do \
		test -s $$file || { echo "ECO stage $*: input $$file is missing" >&2; exit 1; }; \
		echo "$$(sha256sum < $$file) $$(basename $$file)"; \
	   done; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "ECO stage $* has new inputs"; fi
$(ECO_STAMPS)/rounds.sum: $(ECO_STAMPS)/floor.sum
$(ECO_STAMPS)/final.sum: $(ECO_STAMPS)/rounds.sum

# The base's final database is an input by content, through the stamp: a
# base final stage rebuilt to the same bytes (signoff-19) does not lay the
# ECO out again.
$(ECO_RESULTS)/6_0_floor.odb: $(ECO_STAMPS)/floor.sum
	@test -s $(ECO_RESULTS)/1_synth.v || { echo "no patched synthesis: run make eco-synth"; exit 1; }
	rm -f $(ECO_RESULTS)/6_*
	mkdir -p $(ECO_BUILD)/eco
	ln -sf $(abspath $(RESULTS)/6_final.odb) $(ECO_RESULTS)/base.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/base.sdc
	$(eco_python) patch --db $(RESULTS)/6_final.odb --synth $(ECO_RESULTS)/1_synth.v --liberty $(ECO_LIBERTY) \
		--loads eco/loads.txt --out $(ECO_BUILD)/eco
	$(call eco_orfs,$(ECO_BUILD)) XPIC_ECO_IN=base.odb XPIC_ECO_SDC=base.sdc XPIC_ECO_LONG_WIRE=150 XPIC_ECO_BUFFER_WIRE=300 XPIC_ECO_BUFFER_SLACK=1.5 XPIC_ECO_SETUP_MARGIN=0.2 \
		XPIC_ECO_EDITS=$(abspath $(ECO_BUILD)/eco/edits.tcl) run RUN_SCRIPT=$(CURDIR)/flow/eco_floor.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_floor
	test -s $@

# Post-route repair rounds of the ECO's own cells (flow/eco_repair.tcl), as
# the base's rounds: each extracts and times its input on the kit's rules,
# and one that repairs routes its changes for the next to time, so that the
# last timing is on the final wires. The last input becomes 6_1_fill.odb.
ECO_ROUNDS ?= 4
eco_round = XPIC_ROUND_IN=$(1) XPIC_ROUND_SPEF=$(2).spef $(call eco_orfs,$(ECO_BUILD)) run \
		RUN_SCRIPT=$(CURDIR)/flow/postroute_extract.tcl RUN_LOG_NAME_STEM=$(2)_extract && \
	XPIC_ROUND_IN=$(1) XPIC_ROUND_SPEF=$(2).spef XPIC_ROUND_OUT=$(2).odb XPIC_ROUND_LAST=$(3) \
		XPIC_ECO_CELLS=$(abspath $(ECO_RESULTS))/6_0_eco_cells.txt \
		$(call eco_orfs,$(ECO_BUILD)) "CORNERS=slow typ fast" run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl \
		RUN_LOG_NAME_STEM=$(2)
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_0_floor.odb $(ECO_STAMPS)/rounds.sum
	rm -f $(ECO_RESULTS)/6_0_repair* $@
	cp $(ECO_RESULTS)/base.sdc $(ECO_RESULTS)/5_1_grt.sdc
	input=6_0_floor.odb; round=1; \
	while :; do \
		last=$$([ $$round -ge $(ECO_ROUNDS) ] && echo 1 || echo 0); \
		$(call eco_round,$$input,6_0_repair$${round},$$last) || exit 1; \
		status=$$(cat $(ECO_RESULTS)/6_0_repair$${round}.status) || exit 1; \
		echo "6_0_repair$${round}: $$status"; \
		if [ "$$status" != repaired ]; then cp $(ECO_RESULTS)/$$input $@; break; fi; \
		input=6_0_repair$${round}.odb; round=$$((round + 1)); \
	done
	cp $(ECO_RESULTS)/base.sdc $(ECO_RESULTS)/6_1_fill.sdc

# The final stage follows the rounds' output, which only a change of content
# upstream rebuilds, and its own inputs by content (final.sum).
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb $(ECO_STAMPS)/final.sum
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(call eco_orfs,$(ECO_BUILD)) SKIP_REPORT_METRICS=1 do-6_report do-gds
	test -s $@

# the ECO database's cones against the patched synthesis
$(ECO_BUILD)/eco/prove.txt: $(ECO_RESULTS)/6_final.gds
	$(eco_python) prove --db $(ECO_RESULTS)/6_final.odb --synth $(ECO_RESULTS)/1_synth.v --liberty $(ECO_LIBERTY) \
		--out $(ECO_BUILD)/eco

eco-floor-scan: $(ECO_RESULTS)/6_final.gds
	scripts/scan_shift.sh $(ECO_RESULTS)/6_final.odb

# Lane slack before and after the ECO on the kit extraction at three corners,
# in build/xpic-eco/reports/lane_base.txt and lane_eco.txt with their paths.
ECO_TIMING = $(ECO_BUILD)/timing
eco-floor-timing: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_TIMING)/base/results $(ECO_TIMING)/eco/results $(ECO_BUILD)/reports
	ln -sf $(abspath $(RESULTS)/6_final.odb) $(ECO_TIMING)/base/results/6_final.odb
	ln -sf $(abspath $(RESULTS)/6_final.sdc) $(ECO_TIMING)/base/results/5_1_grt.sdc
	ln -sf $(abspath $(ECO_RESULTS)/6_final.odb) $(ECO_TIMING)/eco/results/6_final.odb
	ln -sf $(abspath $(ECO_RESULTS)/6_final.sdc) $(ECO_TIMING)/eco/results/5_1_grt.sdc
	for revision in base eco; do \
		XPIC_ROUND_IN=6_final.odb XPIC_ROUND_SPEF=6_final.spef $(call eco_orfs,$(ECO_TIMING)/$$revision) \
			run RUN_SCRIPT=$(CURDIR)/flow/postroute_extract.tcl RUN_LOG_NAME_STEM=extract || exit 1; \
		XPIC_ROUND_IN=6_final.odb XPIC_ROUND_SPEF=6_final.spef \
			XPIC_LANE_REPORT=$(abspath $(ECO_BUILD)/reports)/lane_$$revision.txt \
			$(call eco_orfs,$(ECO_TIMING)/$$revision) "CORNERS=slow typ fast" \
			run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=lane || exit 1; \
	done
