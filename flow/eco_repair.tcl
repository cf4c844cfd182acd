# Post-route repair of the ECO revision, one round
#
# The post-route round of the base (postroute.tcl, with postroute_common.tcl)
# on the ECO's routed database, restricted to the ECO's own cells: every
# cell of the base is dont_touch, so that the frozen clock tree, placement
# and sizes of the base stay as they are, and only cells that the ECO added
# are sized, with buffers where a net of the ECO is over a limit. The cells
# of the ECO are those named in XPIC_ECO_CELLS (written by eco_floor.tcl)
# and those that earlier rounds added (eco_repair_*). Status and outputs
# are those of the base's rounds: clean, repaired or missed.
source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count 1
source $::env(XPIC_FLOW)/postroute_common.tcl
source $::env(XPIC_FLOW)/antenna_diodes.tcl
source $::env(XPIC_FLOW)/repeater.tcl
load_round
set block [ord::get_db_block]

# Drivers over Liberty's fanout limit, counted on the database (the timer's
# own count crashes on it). Antenna diodes are not counted, as in signoff's
# count, which read 8 at most on the base.
proc is_diode {inst} {
    return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}
proc fanout_misses {block limit} {
    set over 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} { incr loads }
        }
        if {$loads > $limit} { incr over }
    }
    return $over
}
set misses [xpic_summary before]
set fanouts [fanout_misses $block 8]
puts "postroute before: $fanouts drivers over the fanout limit"
incr misses $fanouts
if {$misses == 0} {
    xpic_status clean
    exit 0
}
if {[env_var_equals XPIC_ROUND_LAST 1]} {
    xpic_status missed
    exit 0
}

# repair_antennas crashed on the ECO's databases (antenna_diodes.tcl), and
# finish_changes calls it after routing: in these rounds the diodes are
# placed beside the reported gates instead.
rename repair_antennas xpic_kit_repair_antennas
proc repair_antennas {args} {
    insert_antenna_diodes eco_repair_diode
}

set ::eco_cells {}
set in [open $::env(XPIC_ECO_CELLS)]
while {[gets $in line] >= 0} {
    if {[string trim $line] ne ""} { dict set ::eco_cells [string trim $line] 1 }
}
close $in
proc is_eco_cell {name} {
    return [expr {[dict exists $::eco_cells $name] || [string match eco_repair_* $name]}]
}
# A buffer that an earlier round put in for slew or capacitance already holds
# the ECO's loads that it took. Putting it behind one more buffer changes
# nothing on the net over the limit, and in floor-12 that added 6 cells on two
# nets in three rounds: such a buffer is not counted as a load to move.
proc is_repair_buffer {name} {
    return [string match eco_repair_buffer_* $name]
}
if {![dict size $::eco_cells]} { error "eco_repair: no cell listed in $::env(XPIC_ECO_CELLS)" }

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
begin_changes
set touchable 0
foreach inst [$block getInsts] {
    if {[is_eco_cell [$inst getName]]} {
        incr touchable
    } else {
        $inst setDoNotTouch 1
    }
}
puts "eco_repair: $touchable cells of the ECO may change"

# Nets over the slew or capacitance limit on their extracted wires: a driver
# of the ECO takes its next stronger size, and where it has none, or the
# driver is a base cell, a buffer beside the driver takes the ECO's loads.
# The limits are the flow SDC's and load_round's, as in the base's rounds.
set dbu [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/[file rootname $::env(XPIC_ROUND_OUT)]_drv.txt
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
    if {$pin eq ""} { error "eco_repair: violator $plain is not a pin" }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set nets [$net getName] $net
}
close $in
# The name indices find the next free name; the counts are what this round
# added, which its summary line prints.
set sized 0
set buffered 0
set repeaters 0
set added_buffers 0
set added_repeaters 0
# An SRAM output over its limit on a net without loads of the ECO: the ECO's
# new wires beside it made its route longer (floor-14: u_acc_p2's
# A_DOUT[45], under 64 fF on the base and 67.25 fF at sign-off). As in the
# base's clean-up (postroute_fix.tcl), a buffer beside the pin, outside the
# macro's halo, takes the loads farther than 20 um from the pin, each with the
# diodes within 10 um of it; base cells keep their place. The buffer gets a
# diode of its own, since the macro's abstract has no antenna values
# (route_diodes.tcl). Its name is a repair buffer's, so that no later round
# counts it as a load of the ECO to buffer again.
proc buffer_macro_output {driver} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set macro [$driver getInst]
    set box [$macro getBBox]
    set pin_box [$driver getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set halo [expr {11 * $dbu}]
    if {abs([$pin_box yMin] - [$box yMin]) < abs([$pin_box yMax] - [$box yMax])} {
        set y [expr {[$box yMin] - $halo}]
    } else {
        set y [expr {[$box yMax] + $halo}]
    }
    set net [$driver getNet]
    set far {}
    set diodes {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        if {[is_diode $cell]} {
            lappend diodes $load
            continue
        }
        lassign [$cell getLocation] lx ly
        if {abs($lx - $px) + abs($ly - $py) > 20 * $dbu + $halo} { lappend far $load }
    }
    set name "[$macro getName]/[[$driver getMTerm] getName]"
    if {![llength $far]} {
        puts "eco_repair: $name over a limit has no load farther than 20 um from its pin, left"
        return 0
    }
    set count 0
    while {[$block findInst "eco_repair_buffer_sram_$count"] ne "NULL"} { incr count }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "eco_repair_buffer_sram_$count"]
    $buffer setLocation $px $y
    $buffer setPlacementStatus PLACED
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] "eco_repair_diode_sram_$count"]
    $diode setLocation [expr {$px + 4 * $dbu}] $y
    $diode setPlacementStatus PLACED
    set out [odb::dbNet_create $block "eco_repair_buffer_sram_${count}_out"]
    [$buffer findITerm A] connect $net
    [$diode findITerm A] connect $net
    [$buffer findITerm X] connect $out
    set moved 0
    foreach load $far {
        set from [[$load getInst] getLocation]
        move_pin $load $out
        foreach other $diodes {
            lassign [[$other getInst] getLocation] dx dy
            if {abs($dx - [lindex $from 0]) + abs($dy - [lindex $from 1]) > 10 * $dbu} continue
            move_pin $other $out
            incr moved
        }
    }
    puts "eco_repair: $name over a limit, [llength $far] loads and $moved diodes behind eco_repair_buffer_sram_$count beside the pin"
    return 1
}
# The base met every limit, so a base net over one here has it from the ECO:
# from loads of the ECO on the net itself, or on a net into its driver, whose
# slower edge the driver passes on (an and2 of the status read, 0.85 ns in
# floor-8). Such a net into the driver is added to the list, and its ECO
# loads get the buffer.
set ::upstream {}
dict for {name net} $nets {
    set driver ""
    set eco_loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[is_eco_cell [[$iterm getInst] getName]]} {
            incr eco_loads
        }
    }
    if {$driver eq "" || $eco_loads || [is_eco_cell [[$driver getInst] getName]]} continue
    if {[[[$driver getInst] getMaster] isBlock]} continue
    foreach iterm [[$driver getInst] getITerms] {
        set input [$iterm getNet]
        if {![$iterm isInputSignal] || $input eq "NULL" || [$input getSigType] ne "SIGNAL"} continue
        foreach load [$input getITerms] {
            set load_name [[$load getInst] getName]
            if {[$load isInputSignal] && [is_eco_cell $load_name] && ![is_repair_buffer $load_name]} {
                puts "eco_repair: $name over a limit, its driver's input [$input getName] has loads of the ECO"
                dict set nets [$input getName] $input
                dict set ::upstream [$input getName] 1
                break
            }
        }
    }
}
dict for {name net} $nets {
    set driver ""
    set eco_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[is_eco_cell [[$iterm getInst] getName]] && ![is_repair_buffer [[$iterm getInst] getName]]} {
            lappend eco_loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {$driver eq "" || [llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"} {
        puts "eco_repair: $name over a limit has no cell driver, left"
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_eco_cell [$inst getName]] && [regexp {^(sg13g2_.*)_(\d+)$} $master -> stem strength]} {
        set stronger ""
        foreach size {2 4 8 16} {
            if {$size > $strength && [[ord::get_db] findMaster ${stem}_$size] ne "NULL"} {
                set stronger ${stem}_$size
                break
            }
        }
        if {$stronger ne ""} {
            $inst swapMaster [[ord::get_db] findMaster $stronger]
            puts "eco_repair: $name over a limit, [$inst getName] sized up to $stronger"
            incr sized
            continue
        }
        # At the largest size, a wire to one load gets a repeater at its
        # middle: a buffer beside the driver kept the wire's load on itself,
        # and floor-15 ended on eco_repair_buffer_045282 at 309 fF.
        set sinks {}
        set diodes {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[is_diode [$iterm getInst]]} { lappend diodes [$iterm getInst] } else { lappend sinks $iterm }
        }
        if {[llength $sinks] == 1} {
            while {[$block findInst "eco_repair_repeater_$repeaters"] ne "NULL"} { incr repeaters }
            set length [insert_wire_repeater $driver [lindex $sinks 0] $diodes eco_repair_repeater_$repeaters]
            puts [format "eco_repair: %s over a limit, eco_repair_repeater_%d at the middle of its %.0f um" $name $repeaters $length]
            incr repeaters
            incr added_repeaters
            continue
        }
        set option -net
        set loads [sta::find_net $name]
    } elseif {[llength $eco_loads]} {
        set option -load_pins
        set loads $eco_loads
    } elseif {[[$inst getMaster] isBlock]} {
        if {[buffer_macro_output $driver]} {
            incr buffered
            incr added_buffers
        }
        continue
    } else {
        puts "eco_repair: $name over a limit, driven by base cell [$inst getName] without loads of the ECO, left"
        continue
    }
    set box [$driver getBBox]
    while {[$block findInst "eco_repair_buffer_$buffered"] ne "NULL"} { incr buffered }
    insert_buffer -buffer_cell sg13g2_buf_8 $option $loads \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
        -buffer_name eco_repair_buffer_$buffered -net_name eco_repair_net_$buffered
    set why [expr {[dict exists $::upstream $name] ? "into a driver over a limit" : "over a limit"}]
    puts "eco_repair: $name $why, buffered beside [$inst getName] by eco_repair_buffer_$buffered"
    incr buffered
    incr added_buffers
}
puts "eco_repair: $sized drivers sized up, $added_repeaters wire repeaters and $added_buffers buffers for slew and capacitance"

# Fanout over Liberty's limit of 8 on a driver of the ECO (signoff's
# electrical check; the timer's own fanout count crashes on this database,
# postroute_common.tcl, so loads are counted on the database). The loads
# nearest the driver stay on it, and the others are split among buffers at
# their centres, so that the driver and each buffer drive 8 at most. A net of
# the ECO's correction logic read 14 and one behind a slew buffer 16 (floor-9).
set fanout_limit 8
set fanout_buffers 0
set added_fanout 0
foreach inst [$block getInsts] {
    if {![is_eco_cell [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set count 0
        set movable {}
        lassign [$inst getLocation] dx dy
        foreach load [$net getITerms] {
            set cell [$load getInst]
            if {![$load isInputSignal] || [is_diode $cell]} continue
            incr count
            lassign [$cell getLocation] lx ly
            lappend movable [list [expr {abs($lx - $dx) + abs($ly - $dy)}] $lx $ly \
                [sta::find_pin "[$cell getName]/[[$load getMTerm] getName]"]]
        }
        if {$count <= $fanout_limit} continue
        set groups [expr {int(ceil(($count - $fanout_limit) / double($fanout_limit - 1)))}]
        set direct [expr {$fanout_limit - $groups}]
        set far [lrange [lsort -real -index 0 $movable] $direct end]
        set far [lsort -integer -index 1 $far]
        set size [expr {int(ceil([llength $far] / double($groups)))}]
        for {set first 0} {$first < [llength $far]} {incr first $size} {
            set chunk [lrange $far $first [expr {$first + $size - 1}]]
            set sx 0
            set sy 0
            set pins {}
            foreach entry $chunk {
                lassign $entry distance lx ly pin
                set sx [expr {$sx + $lx}]
                set sy [expr {$sy + $ly}]
                lappend pins $pin
            }
            while {[$block findInst "eco_repair_fanout_$fanout_buffers"] ne "NULL"} { incr fanout_buffers }
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
                -location [list [expr {$sx / double([llength $chunk]) / $dbu}] [expr {$sy / double([llength $chunk]) / $dbu}]] \
                -buffer_name eco_repair_fanout_$fanout_buffers -net_name eco_repair_fanout_net_$fanout_buffers
            incr fanout_buffers
            incr added_fanout
        }
        puts "eco_repair: [$net getName] drives $count loads, [llength $far] of them moved behind $groups buffers"
    }
}
puts "eco_repair: $added_fanout buffers for fanout"

# Setup by sizing the ECO's cells on the extraction, with the margin of the
# base's rounds for the wires that a change reroutes; the resizer's own
# buffering has no estimate of a routed net (postroute.tcl).
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use [concat {sg13g2_buf_1 sg13g2_buf_2} $delay_cells]
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -sequence "sizeup,swap"
unset_dont_use $delay_cells

# A base net on a missing path that also feeds the ECO: the ECO's loads that
# lie on no missing path go behind a buffer beside the base driver, which
# keeps its old wire. Sizing cannot mend it, since the driver is the base's
# (on the seventh pass's first round, the lane's nand2_1 _162507_ took
# 0.67 ns for one load of the ECO 360 um away, and chain1[2][15] missed by
# 0.434 ns).
set missing {}
set on_path {}
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0.05 \
                      -group_path_count 100 -endpoint_path_count 1] {
    set points [get_property $path_end points]
    lappend missing $points
    foreach point $points {
        dict set on_path [get_full_name [get_property $point pin]] 1
    }
}
set side {}
foreach points $missing {
    foreach point $points {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set driver [sta::sta_to_db_pin $pin]
        if {$driver eq "NULL" || [is_eco_cell [[$driver getInst] getName]]} continue
        set net [$driver getNet]
        foreach load [$net getITerms] {
            set cell [$load getInst]
            set name "[$cell getName]/[[$load getMTerm] getName]"
            if {![$load isInputSignal] || [is_diode $cell] || ![is_eco_cell [$cell getName]]} continue
            if {[dict exists $on_path $name]} continue
            dict set side [$net getName] driver $driver
            dict set side [$net getName] loads $name 1
        }
    }
}
set side_buffers 0
dict for {name entry} $side {
    set box [[dict get $entry driver] getBBox]
    set loads [lmap load [dict keys [dict get $entry loads]] { sta::find_pin $load }]
    while {[$block findInst "eco_repair_side_$side_buffers"] ne "NULL"} { incr side_buffers }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
        -buffer_name eco_repair_side_$side_buffers -net_name eco_repair_side_net_$side_buffers
    puts "eco_repair: $name on a missing path, [llength $loads] loads of the ECO behind eco_repair_side_$side_buffers"
    incr side_buffers
}
puts "eco_repair: [dict size $side] buffers for the ECO's loads on missing paths"
# Hold only where the ECO broke it: the base met hold at every corner, and a
# margin on every endpoint under it would buffer base paths.
set hold_miss 0
foreach corner {slow typ fast} {
    if {[sta::worst_slack -corner $corner -min] < 0.01} { set hold_miss 1 }
}
# The resizer stops (RSZ-3009) where a hold path ends on a dont_touch cell of
# the base; the round then goes on with what it repaired, and the miss stays
# in the next round's timing.
if {$hold_miss && [catch {repair_timing -hold -hold_margin 0.05} message]} {
    puts "eco_repair: hold repair stopped: $message"
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
xpic_summary repaired

if {![any_cell_changed]} {
    puts "eco_repair: the repair changed no cell"
    xpic_status missed
    exit 0
}

finish_changes $::env(RESULTS_DIR)/$::env(XPIC_ROUND_OUT) \
    $::env(REPORTS_DIR)/[file rootname $::env(XPIC_ROUND_OUT)]_drc.rpt
xpic_status repaired
