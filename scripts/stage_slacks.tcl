# Endpoint slacks of a saved stage, for the correlation table
# (scripts/endpoint_slacks.tcl), in a session of its own.
#   XPIC_DB           database
#   XPIC_RC           wire RC script for estimates (default flow/rc_signoff.tcl)
#   XPIC_PARASITICS   placement, global_route (routed again here, since guides
#                     read from a file give no parasitics), or the SPEF base
#                     name of an extraction (BASE.slow.spef and BASE.fast.spef)
#   XPIC_OUT          CSV file
set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# views
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach path [glob $sram_lib_dir/RM_IHPSG13_*_c2_bm_bist_slow_1p08V_125C.lib] {
    set macro [string map {_slow_1p08V_125C.lib ""} [file tail $path]]
    if {[lsearch [exec grep -o "RM_IHPSG13_\[A-Za-z0-9_]*" $root/flow/config.mk] $macro] < 0} continue
    read_liberty -corner slow $path
    read_liberty -corner fast $sram_lib_dir/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(XPIC_DB)
if {[info exists ::env(XPIC_RC)]} {
    source $::env(XPIC_RC)
} else {
    source $root/flow/rc_signoff.tcl
}

set ::clock_tree_built 1
set ::env(XPIC_CONSTRAINTS) $root/constraints
source $root/constraints/xpic_flow.sdc
set_propagated_clock [all_clocks]

set parasitics $::env(XPIC_PARASITICS)
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} elseif {$parasitics eq "global_route"} {
    source $root/flow/fastroute.tcl
    global_route -allow_congestion
    estimate_parasitics -global_routing
} else {
    foreach corner {slow fast} {
        read_spef -corner $corner $parasitics.$corner.spef
    }
}

source $root/scripts/endpoint_slacks.tcl
xpic_write_endpoint_slacks $::env(XPIC_OUT)
