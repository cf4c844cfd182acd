# Slack of the solver lane's determinant path on the kit extraction
#
# Times XPIC_ROUND_IN (in RESULTS_DIR) on the parasitics that
# postroute_extract.tcl wrote (XPIC_ROUND_SPEF with .slow, .nom and .fast) at
# the three corners, and writes the paths into the lane's determinant,
# shift and numerator registers to XPIC_LANE_REPORT. Run through ORFS's
# 'run' target with CORNERS set to slow, typ and fast.
source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count 1
load_design $::env(XPIC_ROUND_IN) 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(XPIC_FLOW_SDC)
set_propagated_clock [all_clocks]

set spef_base [file rootname $::env(RESULTS_DIR)/$::env(XPIC_ROUND_SPEF)]
foreach {corner suffix} {slow slow typ nom fast fast} {
    read_spef -corner $corner $spef_base.$suffix.spef
}

# data pins of the lane registers, by group; the names hold escaped
# brackets, which only a wildcard matches
proc data_pins {pattern pin} {
    return [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "lib_pin_name == $pin"]
}
set groups {}
foreach group {det_m det_e shift chain0 chain1 chain2} {
    set pins [data_pins "u_solver.g_lane*u_lane.$group*" D]
    if {[llength $pins]} { dict set groups $group $pins }
}
if {![dict size $groups]} { error "eco_timing: no lane registers found" }
# the configuration registers, the new ones among them, and their scan inputs
dict set groups cfg_d [data_pins "u_cfg.*" D]
dict set groups cfg_scan [data_pins "u_cfg.*" SCD]

set out [open $::env(XPIC_LANE_REPORT) w]
puts $out [format "%-8s %-6s %10s %10s" group corner setup_ns hold_ns]
dict for {group pins} $groups {
    foreach corner {slow typ fast} {
        set slacks {}
        foreach side {max min} {
            # one worst path for each clock group
            set worst ""
            foreach path [find_timing_paths -to $pins -path_delay $side -corner $corner -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            lappend slacks [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
        }
        puts $out [format "%-8s %-6s %10s %10s" $group $corner {*}$slacks]
    }
}

# Slew and capacitance misses, at the limits of the post-route stage, and
# those on nets that join a cell of the ECO (its prefix or a new register)
set_max_capacitance 0.3 [current_design]
set drv [file rootname $::env(XPIC_LANE_REPORT)]_drv.txt
sta::redirect_file_begin $drv
report_check_types -max_slew -max_capacitance -violators -digits 3
sta::redirect_file_end
set misses 0
set eco_misses {}
set in [open $drv]
while {[gets $in line] >= 0} {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    incr misses
    set plain [string map {\\ {}} $name]
    set pin [get_pins -quiet $plain]
    if {$pin eq ""} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $plain]] }
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]] {
        set cell_name [get_full_name $cell]
        if {[string match eco_floor_* $cell_name] || [string match u_cfg.floor* $cell_name]} {
            lappend eco_misses $plain
            break
        }
    }
}
close $in
puts $out "slew and capacitance misses: $misses, on nets of ECO cells: [llength $eco_misses]"
foreach name [lrange $eco_misses 0 19] {
    puts $out "  $name"
}
close $out

# the worst path into each group at the slow and fast corners
set paths [file rootname $::env(XPIC_LANE_REPORT)]_paths.txt
sta::redirect_file_begin $paths
dict for {group pins} $groups {
    puts "==== $group, setup, slow"
    report_checks -to $pins -path_delay max -corner slow -format full -fields {fanout cap slew} -digits 3
    puts "==== $group, hold, fast"
    report_checks -to $pins -path_delay min -corner fast -format full -digits 3
}
sta::redirect_file_end
puts [exec cat $::env(XPIC_LANE_REPORT)]
