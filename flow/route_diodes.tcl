# antenna diodes at the SRAMs
# OpenROAD's abstract of an SRAM has no antenna values, so a net across its
# edge can break the rule in the GDS while check_antennas passes. An
# sg13g2_antennanp goes beside every SRAM input and beside every gate that
# an SRAM drives. Inputs from a tie cell are left out, since repair_tie_fanout
# put the tie's own diffusion beside the pin, and so is the clock, whose tap
# buffer stands beside the pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diode_count 0

proc add_diode {net x y} {
    set block [ord::get_db_block]
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] "sram_diode_$::diode_count"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr ::diode_count
}

proc driven_by_tie {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

set halo [expr {11 * $dbu}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            if {[driven_by_tie $net]} continue
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            if {abs([$pin yMin] - [$box yMin]) < abs([$pin yMax] - [$box yMax])} {
                add_diode $net $x [expr {[$box yMin] - $halo}]
            } else {
                add_diode $net $x [expr {[$box yMax] + $halo}]
            }
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                set load_box [[$load getInst] getBBox]
                add_diode $net [$load_box xMin] [$load_box yMin]
            }
        }
    }
}
puts "route_diodes: $::diode_count diodes at the SRAMs"

global_connect
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
