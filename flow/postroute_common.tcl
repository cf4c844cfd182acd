# Shared by the post-route stages. load_round reads a routed and filled
# database (XPIC_ROUND_IN) and the parasitics that postroute_extract.tcl
# extracted from its wires, scaled to the sign-off corners (XPIC_ROUND_SPEF
# with .slow, .nom and .fast), and the round writes its outcome to
# XPIC_ROUND_OUT with .status in place of .odb. begin_changes records every
# cell and net and opens incremental global routing, finish_changes
# legalizes the new and changed cells with every other cell locked, routes
# again only the nets whose pins or cells changed, and writes the database.

proc load_round {} {
    load_design $::env(XPIC_ROUND_IN) 5_1_grt.sdc
    set ::clock_tree_built 1
    source $::env(XPIC_FLOW_SDC)
    set_propagated_clock [all_clocks]

    # Limits on the extraction are sign-off's: 300 fF a driver, and 150 ps
    # at the registers' clock pins at the typical corner, taken here as
    # 160 ps at the slow one (typical slews are about 0.86 of the slow
    # here), which the loop counts. The flow SDC keeps 10% back for
    # estimates.
    set_max_capacitance 0.3 [current_design]
    set_max_transition 0.16 -clock_path [all_clocks]

    set spef_base [file rootname $::env(RESULTS_DIR)/$::env(XPIC_ROUND_SPEF)]
    foreach {corner suffix} {slow slow typ nom fast fast} {
        read_spef -corner $corner $spef_base.$suffix.spef
    }
}

# worst slack of each corner and side, and the count of slew and capacitance
# misses; returns the number of misses. A slack under 10 ps counts as a miss,
# since this timing and sign-off's have differed by a few picoseconds.
proc xpic_summary {label} {
    set misses 0
    foreach corner {slow typ fast} {
        foreach side {max min} {
            set worst [sta::worst_slack -corner $corner -$side]
            if {$worst < 0.01} { incr misses }
            puts [format "postroute %s %s %s: worst slack %.3f ns, total negative slack %.3f ns" $label $corner $side \
                $worst [sta::total_negative_slack -corner $corner -$side]]
        }
    }
    # (the fanout count crashes the timer on this database: sta::CheckFanouts)
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    puts [format "postroute %s: %d slew, %d capacitance violations" $label $slews $caps]
    return [expr {$misses + $slews + $caps}]
}

proc xpic_status {status} {
    set out [open [file rootname $::env(RESULTS_DIR)/$::env(XPIC_ROUND_OUT)].status w]
    puts $out $status
    close $out
    puts "postroute: $status"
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

proc begin_changes {} {
    set block [ord::get_db_block]
    set ::xpic_cells {}
    foreach inst [$block getInsts] {
        dict set ::xpic_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set ::xpic_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set ::xpic_nets [$net getName] [net_pins $net]
    }
    remove_fillers
    global_route -start_incremental
}

# a cell added or resized since begin_changes
proc any_cell_changed {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::xpic_cells $name] || [lindex [dict get $::xpic_cells $name] 0] ne [[$inst getMaster] getName]} {
            return 1
        }
    }
    return 0
}

proc finish_changes {out drc_report} {
    set block [ord::get_db_block]

    # only new and resized cells move
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::xpic_cells $name]} continue
        if {[lindex [dict get $::xpic_cells $name] 0] ne [[$inst getMaster] getName]} continue
        if {[lindex [dict get $::xpic_cells $name] 1] ne [$inst getLocation]} continue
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
    puts "route changes: $added cells added, $resized resized or moved, [dict size $changed] nets changed, $rerouted wires removed"

    global_route -end_incremental
    set_thread_count $::env(NUM_CORES)
    set route_args [list -output_drc $drc_report -verbose 1]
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

    # Written before any extraction, which would drop the router's patches.
    # In one test round write_db wrote the whole database and then raised an
    # error whose source was not found, so the database is read back, and
    # only a database that loads counts.
    if {[catch {write_db $out} message]} {
        puts "route changes: write_db raised: [string range $message 0 160]"
        set check [odb::dbDatabase_create]
        if {[catch {odb::read_db $check $out} read_error] || [[$check getChip] getBlock] eq "NULL"} {
            error "route changes: $out was not written whole: $read_error"
        }
        set cells [llength [[[$check getChip] getBlock] getInsts]]
        if {$cells != [llength [$block getInsts]]} {
            error "route changes: $out holds $cells cells, the session [llength [$block getInsts]]"
        }
        puts "route changes: $out reads back with all $cells cells"
    }
}
