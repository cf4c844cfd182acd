# Before global routing: layer capacity, then the antenna diodes at the SRAMs.
#
# The floorplan's adjustments (fastroute.tcl: Metal3 0.5, Metal5 0.15) left
# route-1 with an overflow of 45, all horizontal, on Metal3 and Metal5 at the
# west exit of the north channel, and the incremental route after repair
# then stopped on it (GRT-0232). Metal3 and Metal5 carry the horizontal
# tracks, so they get more of their capacity; Metal2 keeps 0.65 for pin
# access and Metal4, at 19% usage, stays as it was.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
source $::env(XPIC_FLOW)/route_diodes.tcl
