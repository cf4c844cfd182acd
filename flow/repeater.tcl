# Repeaters on routed databases, shared by the base's post-route clean-up
# (postroute_fix.tcl) and the ECO's repair rounds (eco_repair.tcl).

# A pin moved to another net; a cell that the round froze (dont_touch) is
# freed for the move and frozen again.
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set frozen [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $frozen
}

# A long wire to one load is over the capacitance limit by its own length,
# which a buffer at the driver or a larger driver leaves as it is. A repeater
# at the middle of the driver-to-load distance takes the farther half of the
# wire; the diodes within 10 um of the load go with it. The repeater is a
# copy of the driver where that is a buffer, and a sg13g2_buf_8 otherwise, so
# that the logic does not change. The new net has the old one's signal type.
# Returns the distance in um.
proc insert_wire_repeater {driver sink diodes name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set net [$driver getNet]
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
        set master [[ord::get_db] findMaster sg13g2_buf_8]
    }
    lassign [[$driver getInst] getLocation] x0 y0
    lassign [[$sink getInst] getLocation] x1 y1
    set repeater [odb::dbInst_create $block $master $name]
    $repeater setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $repeater setPlacementStatus PLACED
    set far_net [odb::dbNet_create $block "${name}_out"]
    $far_net setSigType [$net getSigType]
    foreach iterm [$repeater getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $net }
        if {[$iterm isOutputSignal]} { $iterm connect $far_net }
    }
    move_pin $sink $far_net
    foreach diode $diodes {
        lassign [$diode getLocation] dx dy
        if {abs($dx - $x1) + abs($dy - $y1) > 10 * $dbu} continue
        move_pin [$diode findITerm A] $far_net
    }
    return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
}
