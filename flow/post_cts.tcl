# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the SDC is read again before timing repair.
set ::clock_tree_built 1
source $::env(XPIC_FLOW_SDC)
estimate_parasitics -placement

set ::block [ord::get_db_block]
set db [ord::get_db]
set dbu [$::block getDbUnitsPerMicron]
set ::fanout_limit 8

# rising-edge latency at a pin, {clock {corner ns}}
proc latency {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { utl::error FLW 930 "no pin $pin_name" }
    sta::worst_slack_cmd max
    set found {}
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        dict for {corner time} $corners {
            dict set found $clock $corner [expr {abs($time) < 1e-6 ? $time * 1e9 : $time}]
        }
    }
    return $found
}

# nets of a tree from its root net down through buffers, {net driver}
proc tree_nets {root} {
    set found [list [list $root NULL]]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL"} continue
            lappend found [list $output $inst]
            lappend queue $output
        }
    }
    return $found
}

proc sink_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

proc center_um {box} {
    set dbu [$::block getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# clock nets over the fanout limit
# The tree left 16 sinks on the roots of the soft-bus stage clocks
# (signoff-4), which the post-route stage split only after routing. Split
# here, the twins are legalized and routed with the rest of the tree.
source $::env(XPIC_FLOW)/clock_split.tcl
split_clock_fanout cts_clock_twin
estimate_parasitics -placement

# SRAM taps
# Each SRAM gets its own buffer beside its clock pins, fed from the tree net
# whose latency puts the pins sram_lead ahead of the registers' mean at the
# slow corner. The estimate of wire and buffer delay is corrected by the
# measured latency in later rounds.
set sram_lead 0.35
set tap_master [$db findMaster sg13g2_buf_4]
set taps {}
foreach inst [$::block getInsts] {
    set property [odb::dbStringProperty_find $inst xpic_clock_pins]
    if {$property eq "NULL"} continue
    set pins [$property getValue]
    set net_name [lindex $pins 1]
    set box [$inst getBBox]
    set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
    # outside the 10 um halo, on the edge that holds the pin
    lassign [center_um $pin_box] x y
    if {abs([$pin_box yMin] - [$box yMin]) < abs([$pin_box yMax] - [$box yMax])} {
        set y [expr {double([$box yMin]) / $dbu - 12.0}]
    } else {
        set y [expr {double([$box yMax]) / $dbu + 12.0}]
    }
    set name "sram_clock_tap_[llength $taps]"
    set buffer [odb::dbInst_create $::block $tap_master $name]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $::block "${name}_clk"]
    $tap_net setSigType CLOCK
    [$buffer findITerm X] connect $tap_net
    foreach {pin original} $pins {
        [$inst findITerm $pin] connect $tap_net
    }
    lappend taps [list $inst $buffer $net_name [lindex $pins 0] [list $x $y]]
}

set means {}
set candidates {}
foreach tap $taps {
    lassign $tap inst buffer net_name
    if {[dict exists $candidates $net_name]} continue
    set list {}
    foreach item [tree_nets [$::block findNet $net_name]] {
        lassign $item net driver
        if {$driver eq "NULL"} continue
        set driver_latency [latency [$driver getName]/X]
        set clock [lindex [dict keys $driver_latency] 0]
        lappend list [list $net [dict get $driver_latency $clock slow] [center_um [$driver getBBox]]]
    }
    dict set candidates $net_name $list
    lassign [::clock_arrival::measure $clock] -> -> clock_means
    set slow_mean [dict get $clock_means slow]
    dict set means $net_name [expr {abs($slow_mean) < 1e-6 ? $slow_mean * 1e9 : $slow_mean}]
    puts [format "sram taps: %s registers at %.3f ns (slow), %d tree nets" $clock [dict get $means $net_name] [llength $list]]
}

# first guess 0.15 ns for the tap buffer and 0.4 ps/um of wire
set extra {}
set chosen {}
foreach tap $taps { dict set extra [[lindex $tap 1] getName] 0.15 }
for {set round 0} {$round < 4} {incr round} {
    set off 0
    foreach tap $taps {
        lassign $tap inst buffer net_name pin location
        set target [expr {[dict get $means $net_name] - $sram_lead}]
        set input [$buffer findITerm A]
        set best ""
        set best_cost 1e9
        foreach candidate [dict get $candidates $net_name] {
            lassign $candidate net arrival place
            if {[$input getNet] ne $net && [sink_count $net] >= $::fanout_limit} continue
            set length [distance $place $location]
            set predicted [expr {$arrival + [dict get $extra [$buffer getName]] + 0.0004 * $length}]
            set cost [expr {abs($predicted - $target) + 0.0002 * $length}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $candidate
            }
        }
        if {$best eq ""} { utl::error FLW 931 "no tree net can feed [$buffer getName]" }
        if {[$input getNet] ne [lindex $best 0]} {
            if {[$input getNet] ne "NULL"} { $input disconnect }
            $input connect [lindex $best 0]
        }
        dict set chosen [$buffer getName] $best
    }
    estimate_parasitics -placement
    set lines {}
    foreach tap $taps {
        lassign $tap inst buffer net_name pin location
        set target [expr {[dict get $means $net_name] - $sram_lead}]
        lassign [dict get $chosen [$buffer getName]] net arrival place
        set measured [lindex [dict values [latency [$inst getName]/$pin]] 0]
        set slow [dict get $measured slow]
        set length [distance $place $location]
        dict set extra [$buffer getName] [expr {$slow - $arrival - 0.0004 * $length}]
        if {abs($slow - $target) > 0.05} { incr off }
        lappend lines [format "sram tap %-18s %-18s from %-24s %5.0f um: %.3f ns slow, target %.3f, fast %.3f" \
            [$buffer getName] [$inst getName] [$net getName] $length $slow $target [dict get $measured fast]]
    }
    if {$round == 3 || $off == 0} { puts [join $lines \n] }
    puts "sram taps: round $round, $off taps off target by over 50 ps"
    if {$off == 0} break
}

# balance
# After the SRAM taps, which load tree nets: with the balance ahead of them,
# u_acc_p2's read registers ended 0.19 ns late (cts-10). Before the spare
# sinks, which the balance would otherwise fill.
source $::env(XPIC_FLOW)/clock_balance.tcl
foreach port {core_clk smp_clk} {
    balance_clock_tree $port 0.06 400 8
}

# spare sinks near the configuration registers
# A later change adds flops to u_cfg on the free clock, so the ungated
# leaves near it (a driver within 50 um of a u_cfg flop, or a u_cfg flop
# among the sinks) keep at least eight free sinks. The fullest one is split by
# a twin of its buffer on the same parent net, which keeps its latency.
set ::cfg_boxes {}
foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match "u_cfg\[./\]*" [$inst getName]]} {
        lappend ::cfg_boxes [$inst getBBox]
    }
}

# within 50 um of a u_cfg flop
proc near_cfg {box} {
    set reach [expr {50 * [$::block getDbUnitsPerMicron]}]
    foreach cfg $::cfg_boxes {
        if {[$box xMax] >= [$cfg xMin] - $reach && [$box xMin] <= [$cfg xMax] + $reach \
                && [$box yMax] >= [$cfg yMin] - $reach && [$box yMin] <= [$cfg yMax] + $reach} { return 1 }
    }
    return 0
}

proc is_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![string match sg13g2_*lgcp* [$master getName]]}]
}

set spare_sinks 8
set spare_count 0
while 1 {
    set free 0
    set fullest ""
    foreach port {core_clk} {
        foreach item [tree_nets [[$::block findBTerm $port] getNet]] {
            lassign $item net driver
            if {$driver eq "NULL"} continue
            set leaf 0
            set near [near_cfg [$driver getBBox]]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || ![is_flop [$iterm getInst]]} continue
                set leaf 1
                if {[string match "u_cfg\[./\]*" [[$iterm getInst] getName]]} { set near 1 }
            }
            if {!$leaf || !$near} continue
            set sinks [sink_count $net]
            incr free [expr {$::fanout_limit - $sinks}]
            set parent [[$driver findITerm A] getNet]
            if {$sinks >= 2 && [sink_count $parent] < $::fanout_limit \
                    && ($fullest eq "" || $sinks > [sink_count [lindex $fullest 0]])} {
                set fullest [list $net $driver]
            }
        }
    }
    puts "cfg leaves: $free free sinks on ungated leaves near u_cfg"
    if {$free >= $spare_sinks} break
    if {$fullest eq "" || $spare_count >= 4} { utl::error FLW 932 "no ungated leaf near u_cfg can be split" }
    lassign $fullest net driver
    set name "cfg_clock_spare_$spare_count"
    set twin [odb::dbInst_create $::block [$driver getMaster] $name]
    $twin setLocation [[$driver getBBox] xMin] [[$driver getBBox] yMin]
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $::block "${name}_clk"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    [$twin findITerm X] connect $twin_net
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks [list [lindex [center_um [[$iterm getInst] getBBox]] 0] $iterm] }
    }
    set sinks [lsort -real -index 0 $sinks]
    foreach item [lrange $sinks [expr {[llength $sinks] / 2}] end] {
        set iterm [lindex $item 1]
        $iterm disconnect
        $iterm connect $twin_net
    }
    puts "cfg leaves: [$driver getName] split by $name"
    incr spare_count
}

# setup, hold
# Buffering moves here only: they strung rebuffer cells in rows of up to 38
# (cts-7), which are taken out before a second pass without them. Later
# stages repair with the sequence of cts.mk, which has none.
estimate_parasitics -placement
repair_timing_helper -setup -sequence unbuffer,sizedown,sizeup,swap,buffer,clone,split
source $::env(XPIC_FLOW)/rebuffer_chains.tcl
if {[remove_rebuffer_chains 3]} {
    estimate_parasitics -placement
    repair_timing_helper -setup
}
repair_timing_helper -hold

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
    foreach side {max min} {
        puts [format "post_cts %s %s: worst slack %.3f ns, total negative slack %.3f ns" $corner $side \
            [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
    }
}

source $::env(XPIC_ROOT)/scripts/endpoint_slacks.tcl
xpic_write_endpoint_slacks $::env(REPORTS_DIR)/slacks_cts.csv
