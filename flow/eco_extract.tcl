# First step of each ECO round: parasitics of the routed and filled database,
# extracted in a session of their own, since extraction drops the router's
# patches from the wires in memory.
#
# The extraction follows the sign-off corners: the kit's OpenRCX pattern
# rules, each cut at the resistance that the kit's technology LEF gives
# (the platform's RC script sets them ten times lower, for estimates), and one
# nominal extraction scaled to the corners' RC: capacitance times 1.12 for the
# slow corner (maximum RC) and 0.88 for the fast one (minimum RC). The three
# files are XPIC_ECO_SPEF with .nom, .slow and .fast before .spef.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(XPIC_ECO_IN) 5_1_grt.sdc

# cut resistances from the kit's technology LEF
set tech_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set layer ""
set type ""
set lef [open $tech_lef]
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name; set type ""; continue }
    if {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind]} { set type $kind; continue }
    if {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        set db_layer [[ord::get_db_tech] findLayer $layer]
        if {$db_layer eq "NULL"} { error "eco_extract: cut layer $layer of the technology LEF is not in the database" }
        $db_layer setResistance $ohms
        puts "eco_extract: $layer $ohms ohm a cut"
        set type ""
    }
}
close $lef

set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set base [file rootname $::env(RESULTS_DIR)/$::env(XPIC_ECO_SPEF)]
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
    if {!$done} { error "eco_extract: no *C_UNIT 1 PF line in $base.nom.spef" }
    fcopy $in $out
    close $in
    close $out
}
