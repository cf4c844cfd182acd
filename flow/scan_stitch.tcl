# Stitches the scan flops into the chains on scan_in and scan_out by their
# places after the first global placement. The smp_clk flops sit in the
# middle of one chain between two lockup latches, so every scan port stays
# on core_clk. Each chain ends on a flop with a reset that is no
# synchronizer's first stage.
set block [ord::get_db_block]
set chain_count 8

set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend flops $inst }
}

# hooks run inside a procedure, so the tables the procedures share are global
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# clock domain: the port behind buffers, inverters and clock gates
set ::clock_port {}
proc clock_port {net} {
    set id [$net getId]
    if {![dict exists $::clock_port $id]} {
        set port ""
        set iterm [driver $net]
        if {$iterm eq ""} {
            foreach bterm [$net getBTerms] { set port [$bterm getName] }
        } else {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_*lgcp* $master]} {
                set port [clock_port [[$inst findITerm CLK] getNet]]
            } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
                set port [clock_port [[$inst findITerm A] getNet]]
            }
        }
        dict set ::clock_port $id $port
    }
    return [dict get $::clock_port $id]
}

set ::domain {}
foreach inst $flops {
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni {core_clk smp_clk}} {
        utl::error FLW 911 "[$inst getName] is clocked from '$port', neither core_clk nor smp_clk"
    }
    dict set ::domain $inst $port
}

# A synchronizer's first stage takes its D from a constant, a port or a flop
# of the other clock.
proc is_first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    while {1} {
        if {$net eq "NULL"} { return 1 }
        set iterm [driver $net]
        if {$iterm eq ""} { return 1 }
        set source [$iterm getInst]
        set master [[$source getMaster] getName]
        if {![string match sg13g2_buf* $master]} break
        set net [[$source findITerm A] getNet]
    }
    if {[string match sg13g2_tie* $master]} { return 1 }
    return [expr {[dict exists $::domain $source] && [dict get $::domain $source] ne [dict get $::domain $inst]}]
}

# a chain ends on a flop with a reset that is not tied off, so that
# scan_out is defined after reset
set chain_ends {}
foreach inst $flops {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL"} continue
    set iterm [driver $net]
    if {$iterm ne "" && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} continue
    if {[dict get $::domain $inst] eq "core_clk" && ![is_first_stage $inst]} { lappend chain_ends $inst }
}
puts "scan_stitch: [llength $chain_ends] core_clk flops with a reset can end a chain"
if {[llength $chain_ends] < $chain_count} {
    utl::error FLW 912 "only [llength $chain_ends] flops can end a scan chain"
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine through 40 um bands, so that each link is short
proc snake {insts} {
    set keyed {}
    set band_height [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach inst $insts {
        lassign [center $inst] x y
        set band [expr {$y / $band_height}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $item 2] }
    return $ordered
}

# chain lengths within one flop of each other
set total [llength $flops]
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
    lappend lengths [expr {$total / $chain_count + ($k < $total % $chain_count)}]
}

# stripes of core flops from west to east, and the smp_clk flops in the
# chain whose stripe holds their mean place
set smp_flops {}
set core_keyed {}
set smp_x 0
foreach inst $flops {
    set x [lindex [center $inst] 0]
    if {[dict get $::domain $inst] eq "smp_clk"} {
        lappend smp_flops $inst
        incr smp_x $x
    } else {
        lappend core_keyed [list $x $inst]
    }
}
set core_flops {}
foreach item [lsort -integer -index 0 $core_keyed] { lappend core_flops [lindex $item 1] }
set smp_chain 0
if {[llength $smp_flops] > 0} {
    set smp_x [expr {$smp_x / [llength $smp_flops]}]
    set west 0
    foreach item $core_keyed {
        if {[lindex $item 0] < $smp_x} { incr west }
    }
    set smp_chain [expr {min($chain_count - 1, $west * $chain_count / [llength $core_flops])}]
}
set core_counts {}
for {set k 0} {$k < $chain_count} {incr k} {
    set count [lindex $lengths $k]
    if {$k == $smp_chain} { set count [expr {$count - [llength $smp_flops]}] }
    lappend core_counts $count
}

# Each chain ends on the flop with a reset nearest the end of its stripe's
# serpentine, which is set aside before the stripes are drawn again.
set ends {}
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
    set stripe [lrange $core_flops $start [expr {$start + [lindex $core_counts $k] - 1}]]
    incr start [lindex $core_counts $k]
    lassign [center [lindex [snake $stripe] end]] x0 y0
    set best ""
    foreach inst $chain_ends {
        if {[dict exists $ends $inst]} continue
        lassign [center $inst] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set ends $best $k
}
set remaining {}
foreach inst $core_flops {
    if {![dict exists $ends $inst]} { lappend remaining $inst }
}
set start 0
set chains {}
dict for {end k} $ends {
    set count [expr {[lindex $core_counts $k] - 1}]
    lappend chains [concat [snake [lrange $remaining $start [expr {$start + $count - 1}]]] [list $end]]
    incr start $count
}

# the smp_clk segment goes into the middle of its chain
set chain [lindex $chains $smp_chain]
set half [expr {[llength $chain] / 2}]
lset chains $smp_chain [concat [lrange $chain 0 [expr {$half - 1}]] LOCKUP [snake $smp_flops] LOCKUP \
    [lrange $chain $half end]]

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

proc add_cell {master name near} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    lassign [center $near] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set latches 0
for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]
    set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
    set previous_flop ""
    foreach element $chain {
        if {$element eq "LOCKUP"} {
            # open while the launching clock is low, so the next domain
            # captures the last bit of this one half a period later
            set name "scan_lockup_${k}_$latches"
            set latch [add_cell sg13g2_dllrq_1 $name $previous_flop]
            set tie [add_cell sg13g2_tiehi "${name}_tie" $previous_flop]
            set high [new_net "${name}_high"]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
            set previous [new_net "${name}_q"]
            [$latch findITerm Q] connect $previous
            puts "scan chain $k: $name after [$previous_flop getName] ([dict get $::domain $previous_flop])"
            incr latches
            continue
        }
        [$element findITerm SCD] connect $previous
        set previous [output_net $element Q]
        set previous_flop $element
    }

    # scan_out was tied low until now
    set port [$block findBTerm "scan_out\[$k\]"]
    set port_net [$port getNet]
    set loads 0
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > 0} {
        $port disconnect
        set port_net [new_net "scan_out_$k"]
        $port connect $port_net
    } else {
        foreach iterm [$port_net getITerms] {
            set tie [$iterm getInst]
            $iterm disconnect
            odb::dbInst_destroy $tie
        }
    }
    set buffer [add_cell sg13g2_buf_2 "scan_out_buffer_$k" $previous_flop]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    set length [expr {[llength $chain] - [llength [lsearch -all $chain LOCKUP]]}]
    puts "scan chain $k: $length flops, ends on [$previous_flop getName]"
}
puts "scan_stitch: $total flops in $chain_count chains, [llength $smp_flops] smp_clk flops in chain $smp_chain,\
    $latches lockup latches"
