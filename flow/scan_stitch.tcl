# Stitches the scan flops into the chains on scan_in and scan_out by their
# places after the first global placement. The smp_clk flops sit in the
# middle of chain 0 between two lockup latches, so every scan port stays on
# core_clk, and no chain ends on a synchronizer's first stage.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend flops $inst }
}
# hooks run inside a procedure, so this table is global
set ::smp_names {}
foreach cell [all_registers -clock [get_clocks smp_clk] -cells] { dict set ::smp_names [get_full_name $cell] 1 }

proc is_smp {inst} {
    return [dict exists $::smp_names [$inst getName]]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A synchronizer's first stage takes its D from a constant, a port or a flop
# of the other clock.
proc is_first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} { return 1 }
        if {[string match sg13g2_sdf* $master] && [is_smp $driver] != [is_smp $inst]} { return 1 }
    }
    return 0
}

# serpentine through 40 um bands, so that each link is short
proc snake {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [center $inst] x y
        set band [expr {$y / (40 * [[ord::get_db_block] getDbUnitsPerMicron])}]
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

# stripes of core flops from west to east, chain 0 west, where the smp_clk flops are
set smp_flops {}
set core_keyed {}
foreach inst $flops {
    if {[is_smp $inst]} {
        lappend smp_flops $inst
    } else {
        lappend core_keyed [list [lindex [center $inst] 0] $inst]
    }
}
set core_flops {}
foreach item [lsort -integer -index 0 $core_keyed] { lappend core_flops [lindex $item 1] }
set start 0
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
    set count [lindex $lengths $k]
    if {$k == 0} { set count [expr {$count - [llength $smp_flops]}] }
    lappend chains [snake [lrange $core_flops $start [expr {$start + $count - 1}]]]
    incr start $count
}

# the smp_clk segment goes into the middle of chain 0
set chain0 [lindex $chains 0]
set half [expr {[llength $chain0] / 2}]
lset chains 0 [concat [lrange $chain0 0 [expr {$half - 1}]] LOCKUP [snake $smp_flops] LOCKUP \
    [lrange $chain0 $half end]]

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

    # keep a synchronizer's first stage off the chain's end
    set last [expr {[llength $chain] - 1}]
    set other $last
    while {[is_first_stage [lindex $chain $other]]} { incr other -1 }
    if {$other != $last} {
        set tail [lindex $chain $other]
        lset chain $other [lindex $chain $last]
        lset chain $last $tail
    }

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
    puts "scan chain $k: [expr {[llength $chain] - [llength [lsearch -all $chain LOCKUP]]}] flops"
}
puts "scan_stitch: $total flops in $chain_count chains, $latches lockup latches"
