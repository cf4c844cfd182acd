# A clock buffer over the fanout limit of 8 gets a twin of the same cell on
# the same parent net, which takes the farther half of its sinks.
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
proc split_clock_net {net why {below 0}} {
    set block [ord::get_db_block]
    set sinks [sink_iterms $net]
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        puts "clock split: [$net getName] ($why) not split, no buffer drives it"
        return 0
    }
    if {[llength $sinks] < 2} {
        puts "clock split: [$net getName] ($why) not split, it has one sink"
        return 0
    }
    # below: the twin hangs on the net itself, as a repeater of the far half
    set parent [expr {$below ? $net : [[$driver findITerm A] getNet]}]
    if {!$below && [llength [sink_iterms $parent]] >= 8} {
        puts "clock split: [$net getName] ($why) not split, its parent [$parent getName] is full"
        return 0
    }
    # names left by an earlier round are skipped
    if {![info exists ::twin_prefix]} { set ::twin_prefix clock_twin }
    if {![info exists ::twins]} { set ::twins 0 }
    while {[$block findInst "${::twin_prefix}_$::twins"] ne "NULL"} { incr ::twins }
    set name "${::twin_prefix}_$::twins"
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
    puts "clock split: [$driver getName] split ($why, [llength $sinks] sinks), twin $name"
    incr ::twins
    return 1
}

# repeated until every clock net has at most 8 sinks, since a split halves
# a net
proc split_clock_fanout {prefix} {
    set block [ord::get_db_block]
    set ::twin_prefix $prefix
    set ::twins 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set split 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            set count [llength [sink_iterms $net]]
            if {$count > 8} { incr split [split_clock_net $net "fanout $count"] }
        }
        if {!$split} break
    }
}
