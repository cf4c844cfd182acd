# The tree builder balances the clock gates' subtrees against each other and
# against the free registers only coarsely: cts-8 clocked the soft-bus stages
# 0.45 ns after the registers' median and spread the leaves under u_acc's gate
# over 0.5 ns. A gate, a tree buffer or a register whose registers all lie on
# one side of the median is moved here onto another net of its own tree (a
# gate onto the ungated tree), the one whose arrival brings them nearest the
# median. Nothing crosses a clock gate, and only strong buffers with room
# under the fanout limit take a new sink.

proc balance_is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc balance_is_gate {inst} {
    return [string match sg13g2_*lgcp* [[$inst getMaster] getName]]
}

proc balance_input {inst} {
    return [$inst findITerm [expr {[balance_is_gate $inst] ? "CLK" : "A"}]]
}

proc balance_output_net {inst} {
    set iterm [$inst findITerm [expr {[balance_is_gate $inst] ? "GCLK" : "X"}]]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc balance_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc balance_sinks {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# slow-corner rising arrival at a pin in ns, or "" where no clock reaches it
proc balance_pin_arrival {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { return "" }
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        if {[dict exists $corners slow]} {
            set time [dict get $corners slow]
            return [expr {abs($time) < 1e-6 ? $time * 1e9 : $time}]
        }
    }
    return ""
}

proc balance_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nets of one tree, from its root net down through buffers only
proc balance_tree {root} {
    set nets [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![balance_is_buffer $inst]} continue
            set output [balance_output_net $inst]
            if {$output eq "NULL"} continue
            lappend nets $output
            lappend queue $output
        }
    }
    return $nets
}

proc balance_clock_tree {clock_port tolerance reach rounds} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set root [[$block findBTerm $clock_port] getNet]

    # trees: the ungated one from the port, and one under each gate on it
    set domain {}
    set trees [list $root]
    foreach net [balance_tree $root] {
        dict set domain [$net getName] $root
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [balance_is_gate [$iterm getInst]]} {
                set gated [balance_output_net [$iterm getInst]]
                if {$gated ne "NULL"} { lappend trees $gated }
            }
        }
    }
    foreach gated [lrange $trees 1 end] {
        foreach net [balance_tree $gated] { dict set domain [$net getName] $gated }
    }

    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set registers [::clock_arrival::latencies [::clock_arrival::macros]]
        set clock [lindex [sta::find_clocks_matching $clock_port 0 0] 0]
        set clock_name [get_name $clock]
        if {![dict exists $registers $clock_name]} { utl::error FLW 940 "no register on $clock_port" }

        # registers' latencies, gathered on every buffer and gate above them
        set times {}
        set stats {}
        set inputs {}
        dict for {pin corners} [dict get $registers $clock_name] {
            set time [dict get $corners slow]
            set time [expr {abs($time) < 1e-6 ? $time * 1e9 : $time}]
            lappend times $time
            set iterm [sta::sta_to_db_pin $pin]
            set name [[$iterm getInst] getName]
            dict set stats $name [list 1 $time $time $time]
            dict set inputs $name $iterm
            set net [$iterm getNet]
            while {$net ne "NULL"} {
                set driver [balance_driver $net]
                if {$driver eq "" || !([balance_is_buffer $driver] || [balance_is_gate $driver])} break
                set name [$driver getName]
                if {[dict exists $stats $name]} {
                    lassign [dict get $stats $name] count sum low high
                    dict set stats $name [list [incr count] [expr {$sum + $time}] [expr {min($low, $time)}] [expr {max($high, $time)}]]
                } else {
                    dict set stats $name [list 1 $time $time $time]
                    dict set inputs $name [balance_input $driver]
                }
                set net [[balance_input $driver] getNet]
            }
        }
        set times [lsort -real $times]
        set target [lindex $times [expr {[llength $times] / 2}]]
        puts [format "clock balance: %s round %d, registers %.3f to %.3f ns, median %.3f" $clock_name $round \
            [lindex $times 0] [lindex $times end] $target]

        # arrival at each tree net, read at its driver's output
        set arrival {}
        foreach tree $trees {
            foreach net [balance_tree $tree] {
                set driver [balance_driver $net]
                if {$driver eq ""} {
                    dict set arrival [$net getName] 0.0
                    continue
                }
                set pin [$driver getName]/[expr {[balance_is_gate $driver] ? "GCLK" : "X"}]
                set time [balance_pin_arrival $pin]
                if {$time ne ""} { dict set arrival [$net getName] $time }
            }
        }

        # moves, largest first; a unit above or below one moved this round waits
        set moved {}
        set blocked {}
        set taken {}
        set dirty {}
        set units {}
        dict for {name values} $stats {
            lassign $values count sum low high
            set mean [expr {$sum / $count}]
            if {abs($mean - $target) <= $tolerance} continue
            if {$high - $low > 2 * $tolerance} continue
            lappend units [list $count [expr {abs($mean - $target)}] $name $mean]
        }
        set count_moves 0
        foreach unit [lsort -integer -decreasing -index 0 [lsort -real -decreasing -index 1 $units]] {
            lassign $unit count off name mean
            if {[dict exists $blocked $name]} continue
            set input [dict get $inputs $name]
            set inst [$input getInst]
            set register [expr {!([balance_is_buffer $inst] || [balance_is_gate $inst])}]
            set parent [$input getNet]
            if {$parent eq "NULL" || ![dict exists $domain [$parent getName]]} continue

            # skip a unit below one moved this round, and the unit's own subtree
            set own {}
            set queue [list [expr {$register ? "NULL" : [balance_output_net $inst]}]]
            while {[llength $queue]} {
                set net [lindex $queue 0]
                set queue [lrange $queue 1 end]
                if {$net eq "NULL"} continue
                dict set own [$net getName] 1
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal] && [balance_is_buffer [$iterm getInst]]} {
                        lappend queue [balance_output_net [$iterm getInst]]
                    }
                }
            }
            set above 0
            set net $parent
            while {$net ne "NULL"} {
                set driver [balance_driver $net]
                if {$driver eq ""} break
                if {[dict exists $moved [$driver getName]]} { set above 1; break }
                set net [[balance_input $driver] getNet]
            }
            if {$above} continue
            # The unit's own delay counts from its input pin, since the wire to
            # it can be long: a leaf of cts-11 reached registers 700 um away at
            # 0.4 ns after the median.
            set start [balance_pin_arrival [$inst getName]/[[$input getMTerm] getName]]
            if {$start eq ""} continue

            # candidates in the same tree, within reach
            set tree [dict get $domain [$parent getName]]
            lassign [balance_center $inst] x y
            # a gate drives its own subtree and a register only itself, so a
            # longer wire to either costs little
            set limit [expr {$register || [balance_is_gate $inst] ? 2 * $reach : $reach}]
            set best ""
            set best_cost [expr {abs($mean - $target) - 0.03}]
            foreach net [balance_tree $tree] {
                set net_name [$net getName]
                if {$net eq $parent || [dict exists $own $net_name] || [dict exists $dirty $net_name]} continue
                if {![dict exists $arrival $net_name]} continue
                if {[balance_sinks $net] >= $::fanout_limit} continue
                set driver [balance_driver $net]
                if {$driver eq "" || [[$driver getMaster] getName] ne "sg13g2_buf_16"} continue
                if {[dict exists $taken $net_name] && [dict get $taken $net_name] >= 2} continue
                lassign [balance_center $driver] dx dy
                set distance [expr {double(abs($dx - $x) + abs($dy - $y)) / $dbu}]
                if {$distance > $limit} continue
                set predicted [expr {$mean - $start + [dict get $arrival $net_name] + 0.0001 * $distance}]
                set cost [expr {abs($predicted - $target) + 0.0002 * $distance}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $net $predicted $distance]
                }
            }
            if {$best eq ""} continue
            lassign $best net predicted distance
            $input disconnect
            $input connect $net
            dict set moved $name 1
            dict incr taken [$net getName]
            set dirty [dict merge $dirty $own]
            foreach up [list $parent $net] {
                while {$up ne "NULL"} {
                    set driver [balance_driver $up]
                    if {$driver eq ""} break
                    dict set blocked [$driver getName] 1
                    set up [[balance_input $driver] getNet]
                }
            }
            incr count_moves
            puts [format "clock balance: %-44s %.3f -> %.3f ns, from %s to %s (%.0f um)" $name $mean $predicted \
                [$parent getName] [$net getName] $distance]
        }
        puts "clock balance: $clock_name round $round, $count_moves moves"
        if {!$count_moves} break
    }
    estimate_parasitics -placement
}
