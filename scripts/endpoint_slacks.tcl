# xpic_write_endpoint_slacks FILE writes the setup slack at the slow corner and
# the hold slack at the slow and fast corners of every endpoint, as CSV, from
# the session's constraints and parasitics. The stages call it after the tree,
# after global routing and on the routed extraction, for the correlation
# between them (scripts/slack_correlation.py).
proc xpic_endpoint_slacks {corner side} {
    set found {}
    foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set found [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
    }
    return $found
}

proc xpic_write_endpoint_slacks {file} {
    set setup_slow [xpic_endpoint_slacks slow max]
    set hold_slow [xpic_endpoint_slacks slow min]
    set hold_fast [xpic_endpoint_slacks fast min]
    if {[dict size $setup_slow] < 1000} { error "endpoint_slacks: only [dict size $setup_slow] endpoints timed" }
    set out [open $file w]
    puts $out "endpoint,setup_slow,hold_slow,hold_fast"
    foreach pin [lsort -unique [concat [dict keys $setup_slow] [dict keys $hold_slow] [dict keys $hold_fast]]] {
        set row [list $pin]
        foreach table [list $setup_slow $hold_slow $hold_fast] {
            lappend row [expr {[dict exists $table $pin] ? [format %.4f [dict get $table $pin]] : ""}]
        }
        puts $out [join $row ,]
    }
    close $out
    puts "endpoint_slacks: [dict size $setup_slow] setup and [dict size $hold_fast] hold endpoints in $file"
}
