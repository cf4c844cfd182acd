# Prints the clock tree of a database from clock tree synthesis on: latency
# and skew at the registers and at the SRAMs for each clock and corner, the
# leaves near u_cfg with their free sinks, and the hold buffers. The database
# comes in XPIC_DB. A routed one is extracted, an unrouted one estimated.
set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set fanout_limit 8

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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $root/flow/rc_signoff.tcl

# parasitics
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    # the extraction is written and read back at each corner, since
    # extract_parasitics alone left most clock nets of this design unannotated
    source $root/flow/kit_extraction.tcl
    set spef [file rootname $::env(XPIC_DB)].clock_report.spef
    write_spef $spef
    foreach corner {slow fast} { read_spef -corner $corner $spef }
    puts "parasitics: extracted from the routing with the kit's rules, nominal at both corners"
} else {
    estimate_parasitics -placement
    puts "parasitics: estimated from the placement"
}

set ::clock_tree_built 1
if {![info exists ::env(XPIC_CONSTRAINTS)]} { set ::env(XPIC_CONSTRAINTS) $root/constraints }
source $root/constraints/xpic_flow.sdc

proc ns {time} {
    return [expr {abs($time) < 1e-6 ? $time * 1e9 : $time}]
}

proc stats {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    set min [tcl::mathfunc::min {*}$values]
    set max [tcl::mathfunc::max {*}$values]
    return [format "%5d pins  min %.3f  mean %.3f  max %.3f  skew %.3f" [llength $values] $min \
        [expr {$sum / [llength $values]}] $max [expr {$max - $min}]]
}

# registers
# Clock gates are no sinks here, the same as for the port budgets.
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
set means {}
puts "\nlatency at the registers (ns, mean of early and late)"
foreach clock [lsort [dict keys $registers]] {
    set times {}
    dict for {pin corners} [dict get $registers $clock] {
        dict for {corner time} $corners { dict lappend times $corner [ns $time] }
    }
    foreach corner {slow fast} {
        if {![dict exists $times $corner]} continue
        set values [dict get $times $corner]
        dict set means $clock $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "  %-8s %-5s %s" $clock $corner [stats $values]]
    }
}

# The post-route stage delays some capture registers on purpose behind
# postroute_skew_buf_* (useful skew); the tree's own skew leaves them out.
proc behind_skew_buffer {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return 0 }
        if {[string match postroute_skew_buf_* [$driver getName]]} { return 1 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
dict for {clock pins} $registers {
    set times {}
    set delayed 0
    dict for {pin corners} $pins {
        if {[behind_skew_buffer [sta::sta_to_db_pin $pin]]} {
            incr delayed
            continue
        }
        dict lappend times slow [ns [dict get $corners slow]]
        dict lappend times fast [ns [dict get $corners fast]]
    }
    if {!$delayed} continue
    puts "  $clock without the $delayed registers behind useful-skew buffers (scheduled offsets):"
    foreach corner {slow fast} {
        puts [format "  %-8s %-5s %s" $clock $corner [stats [dict get $times $corner]]]
    }
}

# each register's latency, for scripts/latency_correlation.py
if {[info exists ::env(XPIC_LATENCY_CSV)]} {
    set out [open $::env(XPIC_LATENCY_CSV) w]
    puts $out "pin,clock,slow,fast"
    dict for {clock pins} $registers {
        dict for {pin corners} $pins {
            puts $out [format "%s,%s,%.4f,%.4f" [get_full_name $pin] $clock \
                [ns [dict get $corners slow]] [ns [dict get $corners fast]]]
        }
    }
    close $out
}

# groups
# Each register's clock is traced up through the tree's buffers to its clock
# gate, or to the port when it is free; the spread inside a group is the tree's,
# the spread between groups is the balancing across gates.
proc clock_group {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "free [[lindex [$net getBTerms] 0] getName]" }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} { return "gate [$driver getName]" }
        if {![string match sg13g2_buf_* $master]} { return "other [$driver getName]" }
        set net [[$driver findITerm A] getNet]
    }
    return "none"
}
puts "\nlatency at the registers by clock gate (ns, slow)"
set groups {}
dict for {clock pins} $registers {
    dict for {pin corners} $pins {
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        dict lappend groups "$clock [clock_group $iterm]" [ns [dict get $corners slow]]
    }
}
foreach key [lsort [dict keys $groups]] {
    puts [format "  %-44s %s" $key [stats [dict get $groups $key]]]
}

# SRAMs
puts "\nlatency at the SRAM clock pins (ns), and their lead on the registers' mean"
set macro_times {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [list [$inst getName] $inst] }
}
foreach item [lsort -index 0 $macros] {
    set inst [lindex $item 1]
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/$pin_name]
        set line [format "  %-28s %-5s" [$inst getName] $pin_name]
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
            foreach corner {slow fast} {
                set time [ns [dict get $corners $corner]]
                dict lappend macro_times "$clock $corner" $time
                append line [format "  %s %.3f (lead %.3f)" $corner $time [expr {[dict get $means $clock $corner] - $time}]]
            }
        }
        puts $line
    }
}
dict for {key values} $macro_times {
    lassign $key clock corner
    puts [format "  %-8s %-5s %s  lead %.3f" $clock $corner [stats $values] \
        [expr {[dict get $means $clock $corner] - [tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# leaves near the configuration registers
# A leaf is a tree net that reaches a flop, not only clock gates. Trees start at the clock ports
# and at each clock gate's output, the latter being gated.
proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

set roots {}
foreach port {core_clk smp_clk} { lappend roots [list [[$block findBTerm $port] getNet] ungated] }
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} { lappend roots [list $net "gated by [$inst getName]"] }
    }
}
set leaves {}
foreach item $roots {
    lassign $item start kind
    set queue [list [list $start NULL]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net driver
        set queue [lrange $queue 1 end]
        set flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match sg13g2_buf_* [$master getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} { lappend queue [list $output $inst] }
            } elseif {[$master isSequential] && ![string match sg13g2_*lgcp* [$master getName]]} {
                incr flops
            }
        }
        if {$flops} { lappend leaves [list $net $driver $kind] }
    }
}

set cfg_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match "u_cfg\[./\]*" [$inst getName]]} {
        lappend cfg_boxes [$inst getBBox]
    }
}
set reach [expr {50 * $dbu}]
puts [format "\nleaves near u_cfg (%d flops; drivers within 50 um of one, or one among the sinks)" [llength $cfg_boxes]]
set free_ungated 0
set gated {}
foreach leaf $leaves {
    lassign $leaf net driver kind
    set cfg_sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match "u_cfg\[./\]*" [[$iterm getInst] getName]]} { incr cfg_sinks }
    }
    set near 0
    if {$driver ne "NULL"} {
        set box [$driver getBBox]
        foreach cfg $cfg_boxes {
            if {[$box xMax] >= [$cfg xMin] - $reach && [$box xMin] <= [$cfg xMax] + $reach \
                    && [$box yMax] >= [$cfg yMin] - $reach && [$box yMin] <= [$cfg yMax] + $reach} { set near 1; break }
        }
    }
    if {!$near && !$cfg_sinks} continue
    set sinks [sink_count $net]
    set free [expr {$fanout_limit - $sinks}]
    if {$kind eq "ungated"} {
        incr free_ungated $free
        puts [format "  %-36s %-16s sinks %d (u_cfg %d)  free %d  ungated" [$net getName] \
            [expr {$driver eq "NULL" ? "root" : [[$driver getMaster] getName]}] $sinks $cfg_sinks $free]
    } else {
        if {![dict exists $gated $kind]} { dict set gated $kind {leaves 0 sinks 0 cfg 0 free 0} }
        foreach {key value} [list leaves 1 sinks $sinks cfg $cfg_sinks free $free] {
            dict set gated $kind $key [expr {[dict get $gated $kind $key] + $value}]
        }
    }
}
dict for {kind counts} $gated {
    puts [format "  %d leaves %s: sinks %d (u_cfg %d)  free %d" [dict get $counts leaves] $kind \
        [dict get $counts sinks] [dict get $counts cfg] [dict get $counts free]]
}
set free_gated [tcl::mathop::+ 0 {*}[lmap counts [dict values $gated] {dict get $counts free}]]
puts "  free sinks: $free_ungated on ungated leaves, $free_gated on gated leaves"

# fanout over the limit anywhere in the clock trees
set over 0
foreach leaf $leaves {
    if {[sink_count [lindex $leaf 0]] > $fanout_limit} { incr over }
}
puts "  clock leaves over the fanout limit of $fanout_limit: $over"

# hold buffers
set hold 0
set hold_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        incr hold
        dict incr hold_cells [[$inst getMaster] getName]
    }
}
puts "\nhold buffers: $hold ([join [lmap {cell count} $hold_cells {string cat "$count $cell"}] {, }])"
