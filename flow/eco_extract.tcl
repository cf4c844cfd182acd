# First step of each ECO round: parasitics of the routed and filled database,
# extracted in a session of their own, since extraction drops the router's
# patches from the wires in memory. One nominal extraction serves both
# corners.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(XPIC_ECO_IN) 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(XPIC_ECO_SPEF)
