# Only this corner's libraries are read. With several corners in one session
# the fast model takes the slow corner's clock-to-output times.
set corner $::env(XPIC_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(XPIC_DB)

set ::clock_tree_built 1
read_sdc $::env(XPIC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(XPIC_SPEF)
report_parasitic_annotation

write_timing_model -library_name xpic_$corner -cell_name xpic $::env(XPIC_LIB)
