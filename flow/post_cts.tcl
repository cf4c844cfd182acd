# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the SDC is read again before timing repair.
set ::clock_tree_built 1
source $::env(XPIC_CONSTRAINTS)/xpic_flow.sdc
estimate_parasitics -placement

repair_timing_helper

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
