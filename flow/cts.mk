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
# CTS_ARGS replaces CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE, so the IHP fanout
# limit of 8 is repeated here as the cluster size. Levels are balanced across
# the clock gates, since gated against free leaves set the skew of the
# earlier trees. The root nets get no non-default rule: global routing
# otherwise spends a round of 15 iterations on each before dropping it.
# Repeaters stand 200 um apart: at 100 um, gated branches that cross the
# die took five buf_16 in a row and the tree 3.3 ns of insertion delay
# (cts-5), which the free branches then matched with delay buffers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
	-distance_between_buffers 200 -balance_levels -apply_ndr none
# Margins for wires that are still estimated. A hold margin of 0.03 ns left
# SRAM data inputs and solver registers short at sign-off (signoff-3).
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.1

# Capacitance and slew are repaired with margins for the extraction: an SRAM
# output read 68.6 fF routed (limit 64) on a net estimated under its limit,
# and route-4's extraction found 120 capacitance misses that the estimates
# had passed (signoff-4, route-4).
export CAP_MARGIN = 15
export SLEW_MARGIN = 10
# Timing repair after the tree's own pass sizes, swaps, clones and splits
# but buffers no net: its buffering strung dozens of rebuffer cells in a row
# on single nets (cts-7). repair_design buffers long wires to the flow SDC's
# data slew bound instead.
export SETUP_MOVE_SEQUENCE = unbuffer,sizeup,swap,clone,split
