# ECO on the routed database
#
# One round: reads a routed and filled database (XPIC_ECO_IN), times it on
# the parasitics that eco_extract.tcl extracted from its wires (XPIC_ECO_SPEF), repairs what is still short (slew,
# capacitance, setup, hold), legalizes with every unchanged cell locked, and
# routes again only the nets whose pins changed, and repairs antennas on the
# new wires. Writes XPIC_ECO_OUT. flow.mk runs two rounds, since the second
# sees the nets that the first routed again; the last writes 5_route.odb,
# which the final stage reads. Run through ORFS's 'run' target, so that the
# platform's variables are set.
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

# Extracted parasitics (eco_extract.tcl), one nominal extraction for both
# corners. The sign-off corners scale it (slow with maximum RC), so setup is
# repaired with a margin. Nets that the repair changes are estimated by the
# resizer.
read_spef $::env(RESULTS_DIR)/$::env(XPIC_ECO_SPEF)

proc xpic_summary {label} {
    foreach corner {slow fast} {
        foreach side {max min} {
            puts [format "eco %s %s %s: worst slack %.3f ns, total negative slack %.3f ns" $label $corner $side \
                [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
        }
    }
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

repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.03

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
set changed {}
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
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] 1 }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::xpic_nets $name] || [dict get $::xpic_nets $name] ne [net_pins $net]} {
        dict set changed $name 1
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
    if {$offgrid} { dict set changed [$net getName] 1 }
}
set rerouted 0
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: $added cells added, $resized resized or moved, [dict size $changed] nets changed, $rerouted wires removed"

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
# final stage extracts and times the result
orfs_write_db $::env(RESULTS_DIR)/$::env(XPIC_ECO_OUT)
