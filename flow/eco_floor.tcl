# Determinant floor ECO on the routed base database
#
# Reads the base database (XPIC_ECO_IN, with XPIC_ECO_SDC, both in
# RESULTS_DIR), applies the edits that scripts/eco_patch.py wrote
# (XPIC_ECO_EDITS), legalizes the new cells with every other cell locked,
# routes the changed nets and writes 6_0_floor.odb, with the names of the
# ECO's cells in 6_0_eco_cells.txt, for the repair rounds.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(XPIC_ECO_IN) $::env(XPIC_ECO_SDC)
set block [ord::get_db_block]
set ::eco_block $block
set report $::env(REPORTS_DIR)/eco_floor.txt

# cells before the patch, with their masters and places
set ::eco_before {}
foreach inst [$block getInsts] {
    dict set ::eco_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# edit commands of the generated file
set ::eco_touched {}
proc eco_find_inst {name} {
    set inst [$::eco_block findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name" }
    return $inst
}
proc eco_find_net {name} {
    set net [$::eco_block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}
proc eco_net {name} {
    if {[$::eco_block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
    odb::dbNet_create $::eco_block $name
    dict set ::eco_touched $name 1
}
proc eco_cell {master name x y} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "eco: no master $master" }
    set inst [odb::dbInst_create $::eco_block $cell $name]
    if {$inst eq "NULL"} { error "eco: cell $name exists already" }
    $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
proc eco_connect {inst_name pin net_name} {
    set iterm [[eco_find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::eco_touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect [eco_find_net $net_name]
    dict set ::eco_touched $net_name 1
}
# Dead cells are cut loose here and destroyed only after routing: antenna
# repair crashed on a cell destroyed while incremental global routing was on.
set ::eco_dead_cells {}
set ::eco_dead_nets {}
proc eco_remove_cell {name} {
    set inst [eco_find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set ::eco_touched [$net getName] 1
        $iterm disconnect
    }
    lappend ::eco_dead_cells $name
}
proc eco_remove_net {name} {
    eco_find_net $name
    lappend ::eco_dead_nets $name
}

remove_fillers
global_route -start_incremental
source $::env(XPIC_ECO_EDITS)
global_connect

# Only the new cells move. The others stay locked to the end, since antenna
# repair legalizes its diodes too.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $::eco_before [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# A new cell that drives a long wire gets the kit's next drive strength,
# and the new cells are legalized again. Where the kit has no stronger one
# (a22oi, o21ai), a buffer at its output counts against the ECO's cell goal:
# it is added below, on the global routes, only where the wire is longer than
# XPIC_ECO_BUFFER_WIRE or the slack at the cell's output is under
# XPIC_ECO_BUFFER_SLACK. In floor-11, 9 of the 17 buffers of this step stood
# on wires under 300 um with more than 1.5 ns of setup slack after routing;
# the slew repair further down still buffers a wire that breaks a limit.
set dbu [$block getDbUnitsPerMicron]
set upsized 0
set single {}
foreach inst [$block getInsts] {
    if {[dict exists $::eco_before [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_.*)_1$} $master -> stem]} continue
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [$iterm getNet] }
    }
    if {$output eq ""} continue
    set xs {}
    set ys {}
    foreach iterm [$output getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$length < $::env(XPIC_ECO_LONG_WIRE)} continue
    set sized 0
    foreach strength {2 4} {
        set stronger [[ord::get_db] findMaster ${stem}_$strength]
        if {$stronger ne "NULL"} {
            $inst swapMaster $stronger
            incr upsized
            set sized 1
            break
        }
    }
    if {!$sized} { lappend single $inst $output $length }
}
puts "eco: $upsized new cells on wires over $::env(XPIC_ECO_LONG_WIRE) um upsized"
detailed_placement

# every net whose pins changed is routed again
set rerouted 0
foreach name [dict keys $::eco_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
global_route -end_incremental

# Setup repair sizes the new cells alone, on the global routes: placement
# estimates missed the detours round the SRAMs (a 150 um hop routed at 700
# um). Base cells are marked dont_touch for it. Buffering is left out, since
# it found no tree in the global routes of the routed base (RSZ-0074).
estimate_parasitics -global_routing
global_route -start_incremental
set buffered 0
set unbuffered 0
foreach {inst output length} $single {
    set slack ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        }
    }
    if {$length < $::env(XPIC_ECO_BUFFER_WIRE) && [string is double -strict $slack] \
            && $slack > $::env(XPIC_ECO_BUFFER_SLACK)} {
        incr unbuffered
        continue
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net [$output getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_floor_buffer_$buffered -net_name eco_floor_buffer_net_$buffered
    incr buffered
}
puts "eco: $buffered buffers on long wires of cells with no stronger size, $unbuffered left out\
    (wire under $::env(XPIC_ECO_BUFFER_WIRE) um, slack over $::env(XPIC_ECO_BUFFER_SLACK) ns)"
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
set_dont_use sg13g2_dlygate*
foreach inst [$block getInsts] {
    if {[dict exists $::eco_before [$inst getName]]} { $inst setDoNotTouch 1 }
}
set sizes_before {}
foreach inst [$block getInsts] {
    dict set sizes_before [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -sequence "sizeup" -setup_margin $::env(XPIC_ECO_SETUP_MARGIN) -max_passes 20
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
set sized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $sizes_before $name] && [dict get $sizes_before $name] ne [[$inst getMaster] getName]} { incr sized }
}
puts "eco: $sized new cells sized for setup"

# Nets of new cells over the slew or capacitance limit (the flow SDC's slew,
# sign-off's 300 fF): a new driver takes its strongest size, and where that
# is not enough, or the driver is a base cell, a buffer takes the new loads.
# repair_design stopped on the base's dont_touch loads (RSZ-3006) and on the
# global routes (RSZ-0074).
set_max_capacitance 0.3 [current_design]
set buffers_before [llength [$block getInsts]]
set handled {}
foreach round {1 2} {
    estimate_parasitics -global_routing
    set report $::env(REPORTS_DIR)/eco_floor_drv_$round.txt
    sta::redirect_file_begin $report
    report_check_types -max_slew -max_capacitance -violators -digits 3
    sta::redirect_file_end
    set nets {}
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set plain [string map {\\ {}} $name]
        set pin [get_pins -quiet $plain]
        if {$pin eq ""} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $plain]] }
        if {$pin eq ""} continue
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        dict set nets [$net getName] $net
    }
    close $in
    dict for {name net} $nets {
        set driver ""
        set fresh {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {![dict exists $::eco_before [[$iterm getInst] getName]]} {
                lappend fresh $iterm
            }
        }
        if {$driver eq "" || [llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"} continue
        set inst [$driver getInst]
        if {![dict exists $::eco_before [$inst getName]]} {
            set master [[$inst getMaster] getName]
            # in round 2 too: a buffer of round 1 that is still over a limit
            # takes a stronger size, where a second buffer beside it gained
            # nothing (eco_floor_net_522 in floor-11)
            if {[regexp {^(sg13g2_.*)_(\d+)$} $master -> stem strength]} {
                set strongest ""
                foreach size {2 4 8 16} {
                    if {$size > $strength && [[ord::get_db] findMaster ${stem}_$size] ne "NULL"} { set strongest ${stem}_$size }
                }
                if {$strongest ne ""} {
                    $inst swapMaster [[ord::get_db] findMaster $strongest]
                    puts "eco: $name over a limit, [$inst getName] sized up to $strongest"
                    continue
                }
            }
            lassign [$inst getLocation] x y
            set loads [sta::find_net $name]
            set option -net
        } elseif {[llength $fresh] && ![dict exists $handled $name]} {
            # The new loads go behind one buffer beside the base driver, which
            # then drives a short wire. At the loads' centre it left the long
            # wire on the driver (four nets buffered twice).
            lassign [$inst getLocation] x y
            set loads {}
            foreach pin [get_pins -of_objects [sta::find_net $name]] {
                if {[get_property $pin direction] ne "input"} continue
                set load [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                if {![dict exists $::eco_before [$load getName]]} { lappend loads $pin }
            }
            set option -load_pins
        } else {
            continue
        }
        while {[$block findInst "eco_floor_drv_buffer_$buffered"] ne "NULL"} { incr buffered }
        insert_buffer -buffer_cell sg13g2_buf_8 $option $loads \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_floor_drv_buffer_$buffered -net_name eco_floor_drv_net_$buffered
        puts "eco: $name over a limit, buffered by eco_floor_drv_buffer_$buffered"
        dict set handled $name 1
        incr buffered
    }
}
puts "eco: [expr {[llength [$block getInsts]] - $buffers_before}] buffers for slew and capacitance"
detailed_placement
check_placement -verbose
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_floor_drc.rpt -verbose 1]
detailed_route {*}$route_args
# repeated, since new long wires can break the antenna rule again
source $::env(XPIC_FLOW)/antenna_diodes.tcl
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    insert_antenna_diodes eco_floor_diode
    detailed_route {*}$route_args
    incr antenna_rounds
}
foreach name $::eco_dead_cells {
    odb::dbInst_destroy [$block findInst $name]
}
foreach name $::eco_dead_nets {
    set net [eco_find_net $name]
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} { error "eco: dead net $name is still connected" }
    odb::dbNet_destroy $net
}
filler_placement $::env(FILL_CELLS)
global_connect
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}
check_placement

# fill aside, since it is removed and placed again
set added {}
set diodes 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $::eco_before $name]} {
        if {[string match sg13g2_fill* $master]} continue
        lappend added $name
        if {[string match sg13g2_antenna* $master]} { incr diodes }
        continue
    }
    lassign [dict get $::eco_before $name] before location
    if {[string match sg13g2_fill* $before] || [string match sg13g2_fill* $master]} continue
    if {$before ne $master} { incr resized }
    if {$location ne [$inst getLocation]} { incr moved }
}
set removed 0
dict for {name item} $::eco_before {
    if {[$block findInst $name] eq "NULL" && ![string match sg13g2_fill* [lindex $item 0]]} { incr removed }
}

set violations 0
if {[file exists $::env(REPORTS_DIR)/eco_floor_drc.rpt]} {
    set drc [open $::env(REPORTS_DIR)/eco_floor_drc.rpt]
    while {[gets $drc line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} { incr violations }
    }
    close $drc
}

set out [open $report w]
puts $out "cells added: [llength $added] (antenna diodes among them: $diodes)"
puts $out "cells removed: $removed"
puts $out "cells moved: $moved"
puts $out "cells resized: $resized"
puts $out "cells added and moved: [expr {[llength $added] + $moved}]"
puts $out "nets routed again: $rerouted"
puts $out "antenna repair rounds: $antenna_rounds"
puts $out "routing violations: $violations"
close $out
puts [exec cat $report]

# the ECO's cells, which the repair rounds (eco_repair.tcl) may change
set out [open $::env(RESULTS_DIR)/6_0_eco_cells.txt w]
puts $out [join $added \n]
close $out

write_db $::env(RESULTS_DIR)/6_0_floor.odb
