# Extraction as sign-off does it: the kit's OpenRCX pattern rules, each cut
# at the resistance that the kit's technology LEF gives (the platform's RC
# script sets them ten times lower, for estimates). Sourced by
# postroute_extract.tcl and scripts/clock_report.tcl.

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
        if {$db_layer eq "NULL"} { error "kit_extraction: cut layer $layer of the technology LEF is not in the database" }
        $db_layer setResistance $ohms
        puts "kit_extraction: $layer $ohms ohm a cut"
        set type ""
    }
}
close $lef

set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
