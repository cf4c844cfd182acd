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
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(XPIC_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(XPIC_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(XPIC_FLOW)/post_global_place.tcl

# clock tree and repair
# The fences are snapped to whole sites and rows, and the SRAMs' ties
# moved beside their pins, before the first legalization.
export PRE_DETAIL_PLACE_TCL = $(XPIC_FLOW)/pre_detail_place.tcl
# The SRAMs' clock pins leave the tree while it is built and are tapped
# ahead of the registers after it, in post_cts.tcl.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(XPIC_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(XPIC_FLOW)/post_cts.tcl
export XPIC_FLOW_SDC = $(XPIC_CONSTRAINTS)/xpic_flow.sdc
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export HOLD_SLACK_MARGIN = 0.03
export SETUP_SLACK_MARGIN = 0.0

# routing
# Global routing leaves a few hundred gcells over by one or two tracks at
# the SRAM edges, which detailed routing clears, so it goes on with them
# rather than dropping the clock rules net by net for another 30 rounds.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(XPIC_FLOW)/route_diodes.tcl
export POST_GLOBAL_ROUTE_TCL = $(XPIC_FLOW)/route_antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# final
export POST_FINAL_REPORT_TCL = $(XPIC_FLOW)/final_report.tcl
