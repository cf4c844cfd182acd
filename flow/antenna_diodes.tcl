# Antenna repair of the ECO revision by diodes beside the gates
# repair_antennas crashed with a segmentation fault in its diode placement
# (grt::RepairAntennas::setDiodeLoc, in dbInst::getBBox) on the ECO's routed
# database of the signed-off base, on 4 and 8 threads alike, so the ECO places
# its own diodes: an sg13g2_antennanp beside every gate pin that
# check_antennas reports, legalized with every other cell locked. Returns
# the number of diodes placed.
proc insert_antenna_diodes {prefix} {
    set block [ord::get_db_block]
    sta::redirect_string_begin
    set violations [check_antennas -verbose]
    set text [sta::redirect_string_end]
    if {!$violations} { return 0 }

    # the gate pins under which a ratio is violated
    set gates {}
    set pin ""
    foreach line [split $text \n] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {$pin ne "" && [string match *VIOLATED* $line]} {
            dict set gates $pin 1
        }
    }
    if {![dict size $gates]} { error "antenna diodes: $violations violations but no pin read from check_antennas" }

    set master [[ord::get_db] findMaster sg13g2_antennanp]
    global_route -start_incremental
    set count 0
    set placed {}
    foreach name [dict keys $gates] {
        set split [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} { error "antenna diodes: no cell for pin $name" }
        set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "antenna diodes: no net on pin $name" }
        while {[$block findInst "${prefix}_$count"] ne "NULL"} { incr count }
        set diode [odb::dbInst_create $block $master "${prefix}_$count"]
        set box [$inst getBBox]
        $diode setLocation [$box xMax] [$box yMin]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [$iterm getNet]
        lappend placed $diode
        incr count
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $placed $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_route -end_incremental
    puts "antenna diodes: [llength $placed] diodes for $violations violations"
    return [llength $placed]
}
