# routing
# Global routing leaves a few hundred gcells over by one or two tracks at
# the SRAM edges, which detailed routing clears, so it goes on with them
# rather than dropping the clock rules net by net for another 30 rounds.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(XPIC_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(XPIC_FLOW)/route_antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

