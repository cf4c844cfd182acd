FLOW_ROOT := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD_DIR ?= $(FLOW_ROOT)/build/xpic
NUM_CORES ?= 8
DIE_AREA ?= 0 0 2902.08 1319.22
CORE_AREA ?= 30.24 30.24 2871.84 1288.98
PYTHON ?= python3

FLOW_CONFIG = $(FLOW_ROOT)/flow/config.mk
RESULTS = $(BUILD_DIR)/results
STAMPS = $(BUILD_DIR)/stamps
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(BUILD_DIR) RESULTS_DIR=$(RESULTS) LOG_DIR=$(BUILD_DIR)/logs \
	REPORTS_DIR=$(BUILD_DIR)/reports OBJECTS_DIR=$(BUILD_DIR)/objects NUM_CORES=$(NUM_CORES)

# stage inputs
XPIC_DESIGN_JSON ?= $(FLOW_ROOT)/design.json
XPIC_RTL_FILES ?= $(shell $(PYTHON) -c 'import json,sys; print(" ".join("$(FLOW_ROOT)/" + f for f in json.load(open(sys.argv[1]))["files"]))' $(XPIC_DESIGN_JSON) 2>/dev/null)
export XPIC_RTL_FILES

synth_inputs = $(XPIC_RTL_FILES) $(FLOW_CONFIG) $(FLOW_ROOT)/flow/synth_keep.tcl
floorplan_inputs = $(wildcard $(FLOW_ROOT)/constraints/*.sdc) $(addprefix $(FLOW_ROOT)/flow/,die_size.tcl \
	floorplan.tcl scan_replace.tcl tapcell.tcl pdn.tcl tracks.tcl fastroute.tcl)
place_inputs = $(addprefix $(FLOW_ROOT)/flow/,scan_stitch.tcl pins.tcl post_global_place.tcl rc_signoff.tcl)
cts_inputs = $(addprefix $(FLOW_ROOT)/flow/,cts.mk pre_detail_place.tcl pre_cts.tcl post_cts.tcl clock_split.tcl clock_balance.tcl \
	rebuffer_chains.tcl) \
	$(FLOW_ROOT)/scripts/endpoint_slacks.tcl
route_inputs = $(addprefix $(FLOW_ROOT)/flow/,route.mk pre_global_route.tcl route_diodes.tcl route_antennas.tcl)
postroute_inputs = $(addprefix $(FLOW_ROOT)/flow/,postroute_extract.tcl postroute.tcl postroute_common.tcl \
	kit_extraction.tcl clock_split.tcl) $(FLOW_ROOT)/scripts/endpoint_slacks.tcl
fix_inputs = $(addprefix $(FLOW_ROOT)/flow/,postroute_fix.tcl repeater.tcl)
final_inputs = $(FLOW_ROOT)/flow/final_report.tcl

synth_after =
floorplan_after = synth
place_after = floorplan
cts_after = place
route_after = cts
postroute_after = route
fix_after = postroute
final_after = fix

# Each stage is redone when the content of its inputs, or of an earlier
# stage's inputs, changes. A stage's .sum file is rewritten only then, so its
# date follows the content and not the files' dates.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(STAMPS)
	@{ $(if $($*_after),cat $(STAMPS)/$($*_after).sum;) \
	   echo 'DIE_AREA=$(DIE_AREA) CORE_AREA=$(CORE_AREA)'; \
	   for file in $($*_inputs); do echo "$$(sha256sum < $$file) $$(basename $$file)"; done; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stage $* has new inputs"; fi

$(STAMPS)/floorplan.sum: $(STAMPS)/synth.sum
$(STAMPS)/place.sum: $(STAMPS)/floorplan.sum
$(STAMPS)/cts.sum: $(STAMPS)/place.sum
$(STAMPS)/route.sum: $(STAMPS)/cts.sum
$(STAMPS)/postroute.sum: $(STAMPS)/route.sum
$(STAMPS)/fix.sum: $(STAMPS)/postroute.sum
$(STAMPS)/final.sum: $(STAMPS)/fix.sum

.PHONY: FORCE synth floorplan place cts route postroute fix final gds place-check flow-test
FORCE:

$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	@test -n "$(XPIC_RTL_FILES)" || { echo "no RTL: design.json is missing or lists no files"; exit 1; }
	rm -f $(RESULTS)/1_* $(RESULTS)/clock_period.txt
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v
	touch $@

# The outline was frozen with the RTL, as die_size.tcl sized it from the
# synthesized netlist (50% utilization, 2.2:1); with DIE_AREA= on the command
# line the die is sized again.
# The constraints are read afresh, so they need no new synthesis.
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum $(STAMPS)/synth.done
	rm -f $(RESULTS)/2_*
	cp $(FLOW_ROOT)/constraints/xpic_flow.sdc $(RESULTS)/1_synth.sdc
ifeq ($(DIE_AREA),)
	XPIC_DB=$(RESULTS)/1_synth.odb openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
		$(FLOW_ROOT)/flow/die_size.tcl | grep -e '^#' -e '_AREA' > $(BUILD_DIR)/die_area.mk
	cat $(BUILD_DIR)/die_area.mk
	$(ORFS) "DIE_AREA=$$(sed -n 's/^DIE_AREA = //p' $(BUILD_DIR)/die_area.mk)" \
		"CORE_AREA=$$(sed -n 's/^CORE_AREA = //p' $(BUILD_DIR)/die_area.mk)" do-floorplan
else
	$(ORFS) "DIE_AREA=$(DIE_AREA)" "CORE_AREA=$(CORE_AREA)" do-floorplan
endif
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.sum $(STAMPS)/floorplan.done
	rm -f $(RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# From the tree on, test_mode gates clocks ahead of the ports' reference
# pin, where the metrics' report_checks never ends, so metrics are skipped.
$(STAMPS)/cts.done: $(STAMPS)/cts.sum $(STAMPS)/place.done
	rm -f $(RESULTS)/4_* $(RESULTS)/3_4_* $(RESULTS)/3_5_* $(RESULTS)/3_place.*
	$(ORFS) SKIP_REPORT_METRICS=1 do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts
	$(call clock_report,$(RESULTS)/4_cts.odb,$(BUILD_DIR)/reports/clock_cts.txt)
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.sum $(STAMPS)/cts.done
	rm -f $(RESULTS)/5_*
	$(ORFS) SKIP_REPORT_METRICS=1 do-route
	touch $@

# Post-route repair reads the routed and filled database and writes
# 5_4_loop.odb, which the clean-up reads. Each round extracts and times its
# input; a round that repairs routes its changes, and the next one times
# them, so the loop ends on a timing of the final wires: clean, or missed
# after POSTROUTE_ROUNDS rounds or a repair that changed nothing. The first
# round's input is the router's, and its endpoint slacks go to the
# correlation table.
# A repairing round takes about 13 minutes at this size (postroute-5), and
# each one's new wires break less than the one before; the loop stops at
# the first clean timing. Its hold repair works to 0.1 ns at the fast
# corner, the margin of the tree and global-route stages (flow/cts.mk), so
# that it mends what routing moved: with 0.2 ns its first round put in
# 3,960 hold buffers (postroute-6), with 0.1 ns 78 (postroute-8). Seven
# rounds at most: on the RTL with the convert's new tap unit the fifth round
# still found two hold misses of 0.016 ns and one capacitance miss, which
# only a repairing round mends (postroute-9).
POSTROUTE_ROUNDS ?= 7
$(STAMPS)/postroute.done: $(STAMPS)/postroute.sum $(STAMPS)/route.done
	rm -f $(RESULTS)/5_4_* $(RESULTS)/5_5_* $(RESULTS)/5_route.odb
	$(call round_loop,5_3_fillcell.odb,5_4_round,$(POSTROUTE_ROUNDS),postroute.tcl,5_4_loop.odb,$(BUILD_DIR)/reports/slacks_route.csv)
	test -s $(RESULTS)/5_4_loop.odb
	touch $@

# The clean-up mends what the loop's layout left (postroute_fix.tcl) in
# rounds of the same kind, and writes 5_route.odb for the final stage.
FIX_ROUNDS ?= 3
$(STAMPS)/fix.done: $(STAMPS)/fix.sum $(STAMPS)/postroute.done
	rm -f $(RESULTS)/5_5_* $(RESULTS)/5_route.odb
	$(call round_loop,5_4_loop.odb,5_5_fix,$(FIX_ROUNDS),postroute_fix.tcl,5_route.odb,)
	test -s $(RESULTS)/5_route.odb
	touch $@

# rounds from input $(1), named $(2)N, at most $(3) of $(4), the last input
# copied to $(5); the first round writes its endpoint slacks to $(6)
round_loop = input=$(1); round=1; \
	while :; do \
		last=$$([ $$round -ge $(3) ] && echo 1 || echo 0); \
		slacks=$$([ $$round -eq 1 ] && echo $(6)); \
		$(call postroute_round,$$input,$(2)$${round},$$last,$$slacks,$(4)) || exit 1; \
		status=$$(cat $(RESULTS)/$(2)$${round}.status) || exit 1; \
		echo "$(2)$${round}: $$status"; \
		if [ "$$status" != repaired ]; then cp $(RESULTS)/$$input $(RESULTS)/$(5); break; fi; \
		input=$(2)$${round}.odb; round=$$((round + 1)); \
	done

postroute_round = XPIC_ROUND_IN=$(1) XPIC_ROUND_SPEF=$(2).spef $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/postroute_extract.tcl \
		RUN_LOG_NAME_STEM=$(2)_extract && \
	XPIC_ROUND_IN=$(1) XPIC_ROUND_SPEF=$(2).spef XPIC_ROUND_OUT=$(2).odb XPIC_ROUND_LAST=$(3) XPIC_ROUND_SLACKS=$(4) \
		$(ORFS) "CORNERS=slow typ fast" run RUN_SCRIPT=$(FLOW_ROOT)/flow/$(5) RUN_LOG_NAME_STEM=$(2)

$(STAMPS)/final.done: $(STAMPS)/final.sum $(STAMPS)/fix.done
	rm -f $(RESULTS)/6_*
	$(ORFS) SKIP_REPORT_METRICS=1 do-finish do-gds
	$(call clock_report,$(RESULTS)/6_final.odb,$(BUILD_DIR)/reports/clock_final.txt)
	touch $@

clock_report = XPIC_DB=$(1) XPIC_LATENCY_CSV=$(basename $(2)).csv openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
	$(FLOW_ROOT)/scripts/clock_report.tcl > $(2) && cat $(2)

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
postroute: $(STAMPS)/postroute.done
fix: $(STAMPS)/fix.done
final: $(STAMPS)/final.done
gds: $(STAMPS)/final.done
	test -s $(RESULTS)/6_final.gds

# placement stops after global placement, where its checks run every time
place: $(STAMPS)/place.done place-check

place-check:
	for mode in func shift; do \
		XPIC_DB=$(RESULTS)/3_3_place_gp.odb XPIC_SDC=$(FLOW_ROOT)/constraints/xpic_$$mode.sdc \
		openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(FLOW_ROOT)/flow/check_place.tcl || exit 1; \
	done
	$(PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --db $(RESULTS)/3_3_place_gp.odb --config $(FLOW_CONFIG)

# each check must fail on its bad case
flow-test:
	! $(PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --def $(FLOW_ROOT)/tests/cases/floorplan_bad/placed.def \
		--config $(FLOW_ROOT)/tests/cases/floorplan_bad/config.mk

# a step that fails leaves no half-written file behind
.DELETE_ON_ERROR:

# Hand-off views of the final database in RESULTS, so that the ECO revision
# gets its own with BUILD_DIR, or RESULTS and VIEWS, set.
VIEWS ?= $(BUILD_DIR)/views
view_dir := $(abspath $(VIEWS))
view_results := $(abspath $(RESULTS))
view_files = $(addprefix $(view_dir)/xpic,.gds .lef .v _func.sdc _shift.sdc \
	$(foreach corner,slow typ fast,_$(corner).spef _$(corner).lib))
view_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(view_dir)/work RESULTS_DIR=$(view_dir)/work LOG_DIR=$(view_dir)/logs \
	REPORTS_DIR=$(view_dir)/work OBJECTS_DIR=$(view_dir)/work NUM_CORES=$(NUM_CORES) run

.PHONY: views
views: $(view_files)
	@for file in $(view_files); do \
		test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; \
	done
	XPIC_VIEWS=$(view_dir) openroad -no_init -no_splash -exit $(FLOW_ROOT)/scripts/check_views.tcl
	@ls -l $(view_files)

$(view_dir)/xpic.gds: $(view_results)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(view_dir)/xpic_%.sdc: $(FLOW_ROOT)/constraints/xpic_%.sdc
	mkdir -p $(@D)
	cp $< $@

$(view_dir)/xpic.lef $(view_dir)/xpic.v &: $(view_results)/6_final.odb $(FLOW_ROOT)/flow/view_abstract.tcl
	mkdir -p $(view_dir)/logs
	XPIC_DB=$< XPIC_VIEWS=$(view_dir) openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
		-log $(view_dir)/logs/abstract.log $(FLOW_ROOT)/flow/view_abstract.tcl

# The post-route extraction (the kit's rules) of the final database. Its nominal
# extraction is the typical corner. It reads the database and an SDC from its
# results folder, so both are linked into a work folder.
$(view_dir)/xpic_slow.spef $(view_dir)/xpic_typ.spef $(view_dir)/xpic_fast.spef &: $(view_results)/6_final.odb \
		$(FLOW_ROOT)/flow/postroute_extract.tcl $(FLOW_ROOT)/flow/kit_extraction.tcl
	mkdir -p $(view_dir)/work
	ln -sf $(view_results)/6_final.odb $(view_results)/5_1_grt.sdc $(view_dir)/work/
	XPIC_ROUND_IN=6_final.odb XPIC_ROUND_SPEF=xpic.spef $(view_orfs) RUN_SCRIPT=$(FLOW_ROOT)/flow/postroute_extract.tcl \
		RUN_LOG_NAME_STEM=extract
	mv $(view_dir)/work/xpic.slow.spef $(view_dir)/xpic_slow.spef
	mv $(view_dir)/work/xpic.nom.spef $(view_dir)/xpic_typ.spef
	mv $(view_dir)/work/xpic.fast.spef $(view_dir)/xpic_fast.spef

# write_timing_model counts a port's driving cell into every arc, and the top
# drives the port again, so the models are written from the func constraints
# without set_driving_cell.
$(view_dir)/work/xpic_func_model.sdc: $(FLOW_ROOT)/constraints/xpic_func.sdc
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	! cmp -s $< $@

$(view_dir)/xpic_%.lib: $(view_dir)/xpic_%.spef $(view_dir)/work/xpic_func_model.sdc $(view_results)/6_final.odb \
		$(FLOW_ROOT)/flow/view_timing.tcl
	XPIC_CORNER=$* XPIC_DB=$(view_results)/6_final.odb XPIC_SPEF=$< XPIC_SDC=$(view_dir)/work/xpic_func_model.sdc \
		XPIC_LIB=$@ $(view_orfs) RUN_SCRIPT=$(FLOW_ROOT)/flow/view_timing.tcl RUN_LOG_NAME_STEM=timing_$*
