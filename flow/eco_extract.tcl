# First step of the ECO: parasitics of the routed and filled database,
# extracted in a session of their own, since extraction drops the router's
# patches from the wires in memory. One nominal extraction serves both
# corners.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
