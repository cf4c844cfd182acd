# First step of each post-route round: parasitics of the routed and filled database,
# extracted in a session of their own, since extraction drops the router's
# patches from the wires in memory.
#
# The extraction follows the sign-off corners (kit_extraction.tcl), one
# nominal extraction scaled to the corners' RC: capacitance times 1.12 for the
# slow corner (maximum RC) and 0.88 for the fast one (minimum RC). The three
# files are XPIC_ROUND_SPEF with .nom, .slow and .fast before .spef.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(XPIC_ROUND_IN) 5_1_grt.sdc

source $::env(XPIC_FLOW)/kit_extraction.tcl
set base [file rootname $::env(RESULTS_DIR)/$::env(XPIC_ROUND_SPEF)]
write_spef $base.nom.spef

# corner copies: only the capacitance unit changes
foreach {corner factor} {slow 1.12 fast 0.88} {
    set in [open $base.nom.spef]
    set out [open $base.$corner.spef w]
    set done 0
    while {!$done && [gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF} $line]} {
            set line "*C_UNIT $factor PF"
            set done 1
        }
        puts $out $line
    }
    if {!$done} { error "postroute_extract: no *C_UNIT 1 PF line in $base.nom.spef" }
    fcopy $in $out
    close $in
    close $out
}
