export DESIGN_NAME = xpic
export DESIGN_NICKNAME = xpic
export PLATFORM = ihp-sg13g2

XPIC_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export XPIC_ROOT
export XPIC_CONSTRAINTS = $(XPIC_ROOT)/constraints
export XPIC_FLOW = $(XPIC_ROOT)/flow

# sources
XPIC_DESIGN_JSON ?= $(XPIC_ROOT)/design.json
XPIC_RTL_FILES ?= $(shell python3 -c 'import json,sys; print(" ".join("$(XPIC_ROOT)/" + f for f in json.load(open(sys.argv[1]))["files"]))' $(XPIC_DESIGN_JSON))
export VERILOG_FILES = $(XPIC_RTL_FILES)
export SDC_FILE = $(XPIC_CONSTRAINTS)/xpic_flow.sdc

# macros and corners
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
# The slow corner maps the logic, and the wrappers' cells and flop names are kept.
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142
export SYNTH_CANONICALIZE_TCL = $(XPIC_FLOW)/synth_keep.tcl

# floorplan
# DIE_AREA and CORE_AREA come from die_size.tcl on the synthesized netlist.
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(XPIC_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(XPIC_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(XPIC_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(XPIC_FLOW)/tapcell.tcl
export PDN_TCL = $(XPIC_FLOW)/pdn.tcl
export MAX_ROUTING_LAYER = Metal5

# placement
# From placement on, wires are estimated with resistance and capacitance
# fitted to the sign-off extraction (scripts/derive_rc.py): the platform's
# values have cuts at a tenth of the kit's resistance and almost no Metal1
# capacitance, and read 1.45 ns of setup better than sign-off (route-3).
export LAYER_PARASITICS_FILE = $(XPIC_FLOW)/rc_signoff.tcl
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(XPIC_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(XPIC_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(XPIC_FLOW)/post_global_place.tcl

# clock tree, routing and final settings, each hashed by its own stage
include $(XPIC_FLOW)/cts.mk
include $(XPIC_FLOW)/route.mk

# final
export POST_FINAL_REPORT_TCL = $(XPIC_FLOW)/final_report.tcl
