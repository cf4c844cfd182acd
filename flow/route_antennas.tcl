# diodes with a margin of 30% on the ratio, so that detailed routing's
# detours stay within the rule
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# endpoint slacks on the global routes, for the correlation table
estimate_parasitics -global_routing
source $::env(XPIC_ROOT)/scripts/endpoint_slacks.tcl
xpic_write_endpoint_slacks $::env(REPORTS_DIR)/slacks_grt.csv
