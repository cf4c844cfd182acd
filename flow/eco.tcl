# ECO on the routed database
#
# One round: reads a routed and filled database (XPIC_ECO_IN), times it on
# the parasitics that eco_extract.tcl extracted from its wires, scaled to the
# sign-off corners (XPIC_ECO_SPEF with .slow and .fast), repairs what is
# still short (clock slew and fanout, slew, capacitance, setup, hold),
# legalizes with every unchanged cell locked, routes again only the nets
# whose pins changed, and repairs antennas on the new wires. Writes
# XPIC_ECO_OUT; a round that changes nothing writes its input unchanged and
# routes nothing. flow.mk runs two rounds, since each round's new wires are
# timed only by the next; the last writes 5_route.odb, which the final stage
# reads. Run through ORFS's 'run' target, so that the platform's variables
# are set.
source $::env(SCRIPTS_DIR)/load.tcl
# The timer's threads crashed once here, on the ports' reference-pin input
# delays (sta::ArrivalVisitor::enqueueRefPinInputDelays), so timing and repair
# run on one thread and only the router gets them all.
set_thread_count 1
load_design $::env(XPIC_ECO_IN) 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(XPIC_FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extracted parasitics (eco_extract.tcl), at each corner's RC.
set spef_base [file rootname $::env(RESULTS_DIR)/$::env(XPIC_ECO_SPEF)]
proc read_extraction {} {
    read_spef -corner slow $::spef_base.slow.spef
    read_spef -corner fast $::spef_base.fast.spef
}
read_extraction

proc xpic_summary {label} {
    foreach corner {slow fast} {
        foreach side {max min} {
            puts [format "eco %s %s %s: worst slack %.3f ns, total negative slack %.3f ns" $label $corner $side \
                [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
        }
    }
    # (the fanout count crashes the timer on this database: sta::CheckFanouts)
    puts [format "eco %s: %d slew, %d capacitance violations" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

xpic_summary before

# what each cell and net is before the repair
set ::xpic_cells {}
foreach inst [$block getInsts] {
    dict set ::xpic_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set ::xpic_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set ::xpic_nets [$net getName] [net_pins $net]
}

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
remove_fillers
global_route -start_incremental

# Clock buffers over the fanout limit of 8 (the tree left 16 on the roots of
# the soft-bus stage clocks) get a twin of the same cell on the same parent
# net, which takes half of their sinks, the farther half in x.
proc sink_iterms {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    return $sinks
}
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
proc split_clock_net {net why} {
    set block [ord::get_db_block]
    set sinks [sink_iterms $net]
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        puts "eco: [$net getName] ($why) not split, no buffer drives it"
        return 0
    }
    if {[llength $sinks] < 2} {
        puts "eco: [$net getName] ($why) not split, it has one sink"
        return 0
    }
    set parent [[$driver findITerm A] getNet]
    if {[llength [sink_iterms $parent]] >= 8} {
        puts "eco: [$net getName] ($why) not split, its parent [$parent getName] is full"
        return 0
    }
    # names left by an earlier round are skipped
    while {[$block findInst "eco_clock_twin_$::twins"] ne "NULL"} { incr ::twins }
    set name "eco_clock_twin_$::twins"
    # The sinks are split at the median along the longer side of their
    # box; the half farther from the driver goes to the twin, which stands at
    # that half's centre, so that neither net crosses the other's sinks.
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
    lassign [$driver getLocation] dx dy
    set origin [expr {$axis == 0 ? $dx : $dy}]
    set ordered {}
    foreach iterm $sinks {
        set at [lindex [[$iterm getInst] getLocation] $axis]
        lappend ordered [list [expr {abs($at - $origin)}] $iterm]
    }
    set ordered [lsort -integer -index 0 $ordered]
    set far [lrange $ordered [expr {[llength $ordered] / 2}] end]
    set sx 0
    set sy 0
    foreach item $far {
        lassign [[[lindex $item 1] getInst] getLocation] x y
        incr sx $x
        incr sy $y
    }
    set twin [odb::dbInst_create $block [$driver getMaster] $name]
    $twin setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block "${name}_clk"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $parent
    [$twin findITerm X] connect $twin_net
    foreach item $far {
        set iterm [lindex $item 1]
        $iterm disconnect
        $iterm connect $twin_net
    }
    puts "eco: [$driver getName] split ($why, [llength $sinks] sinks), twin $name"
    incr ::twins
    return 1
}
set ::twins 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set count [llength [sink_iterms $net]]
    if {$count > 8} { split_clock_net $net "fanout $count" }
}
# Sign-off allows 150 ps of clock slew at the registers at the typical
# corner, about 0.86 of the slow corner's here; nets whose sinks see more
# than 0.15 ns at the slow corner are split likewise.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {[string match eco_clock_twin_* [$net getName]]} continue
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} continue
    set worst 0.0
    foreach pin [get_pins -of_objects $sta_net] {
        if {[get_property $pin direction] ne "input"} continue
        set slew [get_property $pin slew_max_rise]
        if {$slew > $worst} { set worst $slew }
    }
    if {$worst <= 0.15} continue
    # A clock gate drives its branch's root wire alone: a strong buffer at
    # its output takes that wire over.
    set driver [clock_driver $net]
    if {$driver ne "" && [string match sg13g2_*lgcp_* [[$driver getMaster] getName]]} {
        set box [[$driver findITerm GCLK] getBBox]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        while {[$block findInst "eco_clock_gate_buf_$::twins"] ne "NULL"} { incr ::twins }
        insert_buffer -buffer_cell sg13g2_buf_16 -net $sta_net \
            -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
            -buffer_name eco_clock_gate_buf_$::twins -net_name eco_clock_gate_buf_${::twins}_clk
        # the buffer on the gate's output drives the new net, which
        # insert_buffer names with a number appended
        set marked 0
        foreach iterm [[[$driver findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set buffer [$iterm getInst]
            if {![string match eco_clock_gate_buf_* [$buffer getName]]} continue
            [[$buffer findITerm X] getNet] setSigType CLOCK
            set marked 1
        }
        if {!$marked} { error "eco: no buffer found on the output of clock gate [$driver getName]" }
        [[$driver findITerm GCLK] getNet] setSigType CLOCK
        puts [format "eco: clock gate %s buffered (slew %.3f ns), eco_clock_gate_buf_%d" [$driver getName] $worst $::twins]
        incr ::twins
        continue
    }
    split_clock_net $net [format "slew %.3f ns" $worst]
}
global_connect

# Nets over the slew or capacitance limit on their extracted wires get a
# strong buffer at the driver. repair_design sees these wires only through
# its own estimate (it has no estimate of a routed net and falls back to the
# wire-load model, EST-0027), which misses routed detours, so these nets are
# found on the extraction first.
proc drv_nets {report} {
    sta::redirect_file_begin $report
    report_check_types -max_slew -max_capacitance -violators -digits 3
    sta::redirect_file_end
    set nets {}
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        # a bus pin is found by its plain name, a flop's pin by escaped brackets
        set plain [string map {\\ {}} $name]
        set pin [get_pins -quiet $plain]
        if {$pin eq ""} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $plain]] }
        if {$pin eq ""} {
            set port [get_ports -quiet $plain]
            if {$port eq ""} { error "eco: violator $plain is neither a pin nor a port" }
            set net [get_nets -quiet -of_objects $port]
        } else {
            set net [get_nets -quiet -of_objects $pin]
        }
        if {$net eq ""} { error "eco: violator $plain has no net" }
        dict set nets [get_full_name $net] $net
    }
    close $in
    return [dict values $nets]
}
set ::drv_buffers 0
foreach sta_net [drv_nets $::env(REPORTS_DIR)/5_4_eco_drv_$::env(XPIC_ECO_OUT).txt] {
    set net [sta::sta_to_db_net $sta_net]
    set name [$net getName]
    if {[$net getSigType] eq "CLOCK"} {
        puts "eco: clock net $name over a limit, left to the clock repair"
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
        puts "eco: net $name over a limit has no cell driver, left to repair_design"
        continue
    }
    set box [$driver getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    while {[$block findInst "eco_drv_buf_$::drv_buffers"] ne "NULL"} { incr ::drv_buffers }
    insert_buffer -buffer_cell sg13g2_buf_8 -net $sta_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_drv_buf_$::drv_buffers -net_name eco_drv_net_$::drv_buffers
    puts "eco: $name over a limit, buffered at its driver [[$driver getInst] getName] by eco_drv_buf_$::drv_buffers"
    incr ::drv_buffers
}

# The resizer times on the extraction alone. It then has no estimate for a
# net that it changes or adds (EST-0027) and takes it as a wire-load net, so
# its buffering moves fail (RSZ-0075) and setup is repaired by sizing and pin
# swaps; the nets over a limit are buffered above. Placement or global-route
# estimates under the extraction were tried on a test database: with
# incremental global routing active, insert_buffer, repair_design and
# repair_timing stop on them (EST-0104), or the session crashes.

# The corners' parasitics are those of sign-off, so the margins are small:
# 10% on slew and capacitance, 0.1 ns on setup (new wires are not seen until
# the next round), 0.03 ns on hold. The two
# weakest buffers are kept out, since the resizer sees no wire on the nets
# it adds: a buf_1 repeater that it placed read 1.5 ns once routed.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.03
xpic_summary repaired

# a round that finds nothing to repair leaves the database as it was
set any_change 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::xpic_cells $name] || [lindex [dict get $::xpic_cells $name] 0] ne [[$inst getMaster] getName]} {
        set any_change 1
        break
    }
}
if {!$any_change} {
    puts "eco: nothing to repair; $::env(XPIC_ECO_IN) is written unchanged as $::env(XPIC_ECO_OUT)"
    file copy -force $::env(RESULTS_DIR)/$::env(XPIC_ECO_IN) $::env(RESULTS_DIR)/$::env(XPIC_ECO_OUT)
    exit 0
}

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::xpic_cells $name]} continue
    if {[lindex [dict get $::xpic_cells $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# nets whose pins changed, or that touch a cell that changed or moved
set ::xpic_changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::xpic_cells $name]} {
        incr added
    } else {
        lassign [dict get $::xpic_cells $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
        incr resized
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set ::xpic_changed [$net getName] 1 }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::xpic_nets $name] || [dict get $::xpic_nets $name] ne [net_pins $net]} {
        dict set ::xpic_changed $name 1
    }
}
# The router reads its own stubs at off-grid pins (SRAM pins, block pins)
# back as diagonal wires (DRT-1010), so nets on those pins are routed again
# as well.
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set offgrid [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set offgrid 1 }
    }
    if {$offgrid} { dict set ::xpic_changed [$net getName] 1 }
}
set rerouted 0
foreach name [dict keys $::xpic_changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: $added cells added, $resized resized or moved, [dict size $::xpic_changed] nets changed, $rerouted wires removed"

global_route -end_incremental
set_thread_count $::env(NUM_CORES)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
# new wires to ports and hold buffers can break the antenna rule
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# written before any extraction, which would drop the router's patches; the
# final stage extracts and times the result. In one test round write_db wrote
# the whole database and then raised an error ("invalid command name" with
# the list of changed nets as its text) whose source was not found; the
# database is therefore read back, and only a database that loads counts.
set out $::env(RESULTS_DIR)/$::env(XPIC_ECO_OUT)
if {[catch {write_db $out} message]} {
    puts "eco: write_db raised: [string range $message 0 160]"
    set check [odb::dbDatabase_create]
    if {[catch {odb::read_db $check $out} read_error] || [[$check getChip] getBlock] eq "NULL"} {
        error "eco: $out was not written whole: $read_error"
    }
    set cells [llength [[[$check getChip] getBlock] getInsts]]
    if {$cells != [llength [$block getInsts]]} {
        error "eco: $out holds $cells cells, the session [llength [$block getInsts]]"
    }
    puts "eco: $out reads back with all $cells cells"
}
