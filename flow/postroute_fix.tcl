# Post-route clean-up, one round
#
# The last misses after the post-route loop came from the layout that the
# loop's own rounds left, not from logic: an SRAM clock tap behind four
# repeaters (u_wt_0 clocked 1.13 ns after its neighbour, postroute-5c, which
# gave every setup and hold miss of signoff-5), a clock repeater 600 um from
# its only register, stretched further by an antenna diode left on its net
# from an earlier round, and a buffer on an SRAM output placed 194 um from
# the pin. This round mends those classes by moving, reconnecting and
# removing cells, found on the sign-off extraction, and adds no logic but
# buffers: one at an SRAM's output pin, a repeater at the middle of a long
# wire and a twin of a clock buffer, for a driver over its capacitance limit,
# and hold buffers where the loop's last round left a hold miss.
# Buffers and inverters that drive nothing go. The same outcome files as a
# post-route round: clean, repaired or missed.
source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count 1
source $::env(XPIC_FLOW)/postroute_common.tcl
source $::env(XPIC_FLOW)/repeater.tcl
load_round
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc sta_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
    if {$pin eq ""} { error "clean-up: no timing pin for $name" }
    return $pin
}
proc is_diode {inst} { string equal [[$inst getMaster] getName] sg13g2_antennanp }
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
# the output of a one-input, one-output cell whose net has no load but
# diodes and no port, or ""
proc dead_output {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} { return "" }
    set inputs 0
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} {
            if {$output ne ""} { return "" }
            set output $iterm
        }
    }
    if {$inputs != 1 || $output eq "" || [$output getNet] eq "NULL"} { return "" }
    set net [$output getNet]
    if {[llength [$net getBTerms]]} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} { return "" }
    }
    return $output
}
proc dead_buffers {} {
    set dead {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dead_output $inst] ne ""} { lappend dead $inst }
    }
    return $dead
}
# worst setup slack through a cell's signal pins, on any corner
proc cell_setup_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        set slack [get_property [sta_pin $iterm] slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# SRAM outputs near their limit
# The SRAMs' Liberty limits their outputs to 64 fF; 62 fF is taken here,
# since sign-off's extraction read 64.43 fF on a net that this one kept
# under 64 (signoff-5). report_check_types leaves these pins out of its
# list of violators, so each net's load is read from report_net.
proc slow_load {net} {
    sta::redirect_string_begin
    report_net -corner slow -digits 4 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> load]} {
        error "clean-up: no capacitance in the report of [get_full_name $net]"
    }
    return $load
}
set loaded_outputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set load [slow_load [get_nets -of_objects [sta_pin $iterm]]]
        if {$load > 0.062} {
            puts [format "clean-up: %s drives %.2f fF at the slow corner" [[$iterm getNet] getName] [expr {$load * 1000}]]
            lappend loaded_outputs $iterm
        }
    }
}

set dead [llength [dead_buffers]]
if {$dead} { puts "clean-up: $dead buffers drive nothing" }
set misses [expr {[xpic_summary before] + [llength $loaded_outputs] + $dead}]
if {$misses == 0} {
    xpic_status clean
    exit 0
}
if {[env_var_equals XPIC_ROUND_LAST 1]} {
    xpic_status missed
    exit 0
}
begin_changes
set fixes 0

# SRAM clock taps
# A tap that the loop's repeaters moved away from the tree net post_cts.tcl
# chose is fed again from the output of the nearest tap still on the tree,
# when its SRAM misses setup and is clocked more than 0.2 ns after that
# tap's. A hold miss alone is left to the hold repair below: fed from a tap
# 0.62 ns earlier for a hold miss of 0.040 ns, u_acc_p1's tap loaded its
# neighbour's SRAM clock net with a long wire (slew 0.52 ns at u_cap_v1),
# and the next timing read -0.717 ns of hold there and -0.202 ns of setup
# behind the new feed (fix-10).
set taps {}
foreach inst [$block getInsts] {
    if {![string match sram_clock_tap_* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    set clock_pin ""
    foreach iterm [$output getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set clock_pin $iterm }
    }
    if {$clock_pin eq ""} continue
    set feed [driver_of [[$inst findITerm A] getNet]]
    set moved [expr {$feed ne "" && [string match postroute_* [[$feed getInst] getName]]}]
    set latency [get_property [sta_pin $clock_pin] arrival_max_rise]
    lappend taps [list $inst $clock_pin $moved $latency [center [$inst getBBox]]]
}
foreach tap $taps {
    lassign $tap inst clock_pin moved latency place
    if {!$moved} continue
    set nearest ""
    set nearest_distance 1e12
    foreach other $taps {
        lassign $other other_inst other_pin other_moved other_latency other_place
        if {$other_moved || $other_inst eq $inst} continue
        set d [distance $place $other_place]
        if {$d < $nearest_distance} {
            set nearest $other
            set nearest_distance $d
        }
    }
    if {$nearest eq ""} continue
    lassign $nearest other_inst other_pin other_moved other_latency
    set late [expr {$latency - $other_latency}]
    if {$late <= 0.2} continue
    set slack [cell_setup_slack [$clock_pin getInst]]
    if {$slack >= 0.01} continue
    set input [$inst findITerm A]
    $input disconnect
    $input connect [[$other_inst findITerm X] getNet]
    puts [format "clean-up: %s clocked %.3f ns after %s (setup slack %.3f ns), its tap %s fed from %s" \
        [[$clock_pin getInst] getName] $late [[$other_pin getInst] getName] $slack [$inst getName] [$other_inst getName]]
    incr fixes
}

# stale diodes and dead buffers
# Diodes on a clock net farther than 30 um from every other pin of it were
# left by a round that moved the sinks they protected, and still draw a wire
# to them. A buffer or inverter left with nothing but diodes on its output
# goes with its diodes: the loop's clock repeaters took the sinks of 15 tree
# buffers and a long-wire buffer, and of 2 delay and 2 fanout buffers, which
# then drove nothing (views-4).
proc remove_stale_clock_diodes {} {
    set removed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set diodes {}
        set pins {}
        foreach iterm [$net getITerms] {
            if {[is_diode [$iterm getInst]]} {
                lappend diodes [$iterm getInst]
            } else {
                lappend pins [center [$iterm getBBox]]
            }
        }
        foreach diode $diodes {
            set place [center [$diode getBBox]]
            set near 0
            foreach pin $pins {
                if {[distance $place $pin] <= 30000} { set near 1 }
            }
            if {$near} continue
            puts "clean-up: stale diode [$diode getName] on [$net getName]"
            odb::dbInst_destroy $diode
            incr removed
        }
    }
    return $removed
}
proc remove_dead_buffers {} {
    set removed 0
    foreach inst [dead_buffers] {
        set net [[dead_output $inst] getNet]
        foreach iterm [$net getITerms] {
            if {[is_diode [$iterm getInst]]} { odb::dbInst_destroy [$iterm getInst] }
        }
        puts "clean-up: [[$inst getMaster] getName] [$inst getName] drives nothing, removed"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
    return $removed
}
for {set pass 0} {$pass < 8} {incr pass} {
    set removed [remove_dead_buffers]
    if {!$removed} break
    incr fixes $removed
}
incr fixes [remove_stale_clock_diodes]

# register clock pins over the limit
# A repeater that drives its registers from more than 100 um away is moved
# to their centre.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
    set worst 0.0
    set sx 0
    set sy 0
    set count 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal] || [is_diode [$load getInst]]} continue
        lassign [[$load getInst] getLocation] x y
        incr sx $x
        incr sy $y
        incr count
        if {![[[$load getInst] getMaster] isSequential]} continue
        set slew [get_property [sta_pin $load] slew_max_rise]
        if {$slew > $worst} { set worst $slew }
    }
    if {$worst <= 0.16} continue
    set target [list [expr {$sx / $count}] [expr {$sy / $count}]]
    set far [expr {[distance [$buffer getLocation] $target] / double($dbu)}]
    if {$far <= 100} continue
    puts [format "clean-up: %s slew %.3f ns, its driver %s moved %.0f um to its %d sinks" [$net getName] $worst \
        [$buffer getName] $far $count]
    $buffer setLocation {*}$target
    incr fixes
}

# drivers over 300 fF
# A long wire to one load gets a repeater at its middle (flow/repeater.tcl):
# max_length39628, a buf_16, drove 322 fF over 1,200 um of the clock to the
# solver's lambda_q registers after fix-6. A clock net with several sinks
# gets a twin on its parent for its farther half, as in the loop. The SRAMs'
# outputs are mended below.
set violators {}
sta::redirect_string_begin
report_check_types -max_capacitance -violators -digits 4
foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        lappend violators $name
    }
}
set repeaters 0
foreach name $violators {
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
        puts "clean-up: $name over the capacitance limit is not a cell pin, not mended"
        continue
    }
    # the report names a cell as the database does, escapes included
    set driver [$block findInst $inst_name]
    if {$driver eq "NULL"} {
        puts "clean-up: $name over the capacitance limit, no cell $inst_name in the database, not mended"
        continue
    }
    if {[[$driver getMaster] isBlock]} continue
    set output [$driver findITerm $pin_name]
    set net [$output getNet]
    set sinks {}
    set diodes {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_diode [$iterm getInst]]} { lappend diodes [$iterm getInst] } else { lappend sinks $iterm }
    }
    if {[llength $sinks] == 1} {
        while {[$block findInst "fix_repeater_$repeaters"] ne "NULL"} { incr repeaters }
        set length [insert_wire_repeater $output [lindex $sinks 0] $diodes fix_repeater_$repeaters]
        puts [format "clean-up: %s over the capacitance limit, fix_repeater_%d at the middle of its %.0f um to %s" $name \
            $repeaters $length [[[lindex $sinks 0] getInst] getName]]
        incr fixes
    } elseif {[$net getSigType] eq "CLOCK"} {
        if {![info exists ::twin_prefix]} {
            source $::env(XPIC_FLOW)/clock_split.tcl
            set ::twin_prefix fix_clock_twin
        }
        incr fixes [split_clock_net $net "over the capacitance limit" 0]
    } else {
        puts "clean-up: $name over the capacitance limit drives [llength $sinks] sinks, not mended"
    }
}

# SRAM outputs over their capacitance limit
# A buffer on such a net more than 20 um from the pin is moved beside it,
# outside the halo, and a register gets a buffer of its own there, so that
# no clock sink moves. Each gate that an SRAM drives keeps a diode beside it
# (route_diodes.tcl).
set halo [expr {11 * $dbu}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach iterm $loaded_outputs {
    set macro [$iterm getInst]
    set box [$macro getBBox]
    set pin_box [$iterm getBBox]
    lassign [center $pin_box] px py
    if {abs([$pin_box yMin] - [$box yMin]) < abs([$pin_box yMax] - [$box yMax])} {
        set y [expr {[$box yMin] - $halo}]
    } else {
        set y [expr {[$box yMax] + $halo}]
    }
    set net [$iterm getNet]
    set loads {}
    set diodes {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        if {[is_diode [$load getInst]]} { lappend diodes [$load getInst] } else { lappend loads $load }
    }
    foreach load $loads {
        set gate [$load getInst]
        set from [$gate getLocation]
        if {[distance $from [list $px $py]] <= 20000 + $halo} continue
        if {![[$gate getMaster] isSequential]} {
            $gate setLocation $px $y
            foreach diode $diodes {
                if {[distance [$diode getLocation] $from] <= 10000} { $diode setLocation [expr {$px + 4000}] $y }
            }
            puts [format "clean-up: %s moved %.0f um beside %s/%s" [$gate getName] \
                [expr {[distance $from [list $px $y]] / double($dbu)}] [$macro getName] [[$iterm getMTerm] getName]]
        } else {
            while {[$block findInst "fix_sram_buf_$count"] ne "NULL"} { incr count }
            set buffer [odb::dbInst_create $block $buffer_master "fix_sram_buf_$count"]
            $buffer setLocation $px $y
            $buffer setPlacementStatus PLACED
            set new_diode [odb::dbInst_create $block $diode_master "fix_sram_diode_$count"]
            $new_diode setLocation [expr {$px + 4000}] $y
            $new_diode setPlacementStatus PLACED
            set buffered [odb::dbNet_create $block "fix_sram_buf_${count}_out"]
            [$buffer findITerm A] connect $net
            [$new_diode findITerm A] connect $net
            [$buffer findITerm X] connect $buffered
            $load disconnect
            $load connect $buffered
            foreach diode $diodes {
                if {[distance [$diode getLocation] $from] > 10000} continue
                [$diode findITerm A] disconnect
                [$diode findITerm A] connect $buffered
            }
            puts [format "clean-up: %s buffered by fix_sram_buf_%d beside %s/%s" [$gate getName] $count \
                [$macro getName] [[$iterm getMTerm] getName]]
        }
        incr fixes
    }
}

# hold left by the loop
# The loop's last round only times its input, so a hold miss that its last
# repair made stays (postroute-9 ended at -0.040 ns at the fast corner, after
# a clock twin). It is repaired to the loop's margin, and the next round
# times the new wires.
set hold_worst [sta::worst_slack -corner slow -min]
foreach corner {typ fast} {
    set hold_worst [expr {min($hold_worst, [sta::worst_slack -corner $corner -min])}]
}
if {$hold_worst < 0.01} {
    if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
        set_dont_use $::env(DONT_USE_CELLS)
    }
    set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
    set cells [llength [$block getInsts]]
    repair_timing -hold -hold_margin 0.1
    set added [expr {[llength [$block getInsts]] - $cells}]
    puts [format "clean-up: hold at %.3f ns, %d hold buffers" $hold_worst $added]
    incr fixes $added
}

if {!$fixes} {
    puts "clean-up: nothing to mend"
    xpic_status missed
    exit 0
}
puts "clean-up: $fixes changes"
global_connect
finish_changes $::env(RESULTS_DIR)/$::env(XPIC_ROUND_OUT) \
    $::env(REPORTS_DIR)/[file rootname $::env(XPIC_ROUND_OUT)]_drc.rpt
xpic_status repaired
