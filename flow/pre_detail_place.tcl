# fences on whole sites and rows
# The floorplan's fence boxes end inside a site or a row, where
# check_placement counts a cell on the edge as outside its fence. Each box
# shrinks to the whole sites and rows inside it before legalization.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
# Boxes of a region can't be replaced, so the region and its group are made
# anew with the same names and members.
foreach region [$block getRegions] {
    set name [$region getName]
    set type [$region getRegionType]
    set boxes {}
    set changed 0
    foreach box [$region getBoundaries] {
        set x0 [expr {[$core xMin] + int(ceil(double([$box xMin] - [$core xMin]) / $site_width)) * $site_width}]
        set y0 [expr {[$core yMin] + int(ceil(double([$box yMin] - [$core yMin]) / $row_height)) * $row_height}]
        set x1 [expr {[$core xMin] + int(floor(double([$box xMax] - [$core xMin]) / $site_width)) * $site_width}]
        set y1 [expr {[$core yMin] + int(floor(double([$box yMax] - [$core yMin]) / $row_height)) * $row_height}]
        lappend boxes [list $x0 $y0 $x1 $y1]
        if {$x0 != [$box xMin] || $y0 != [$box yMin] || $x1 != [$box xMax] || $y1 != [$box yMax]} { set changed 1 }
    }
    if {!$changed} continue
    set groups {}
    foreach group [$region getGroups] {
        lappend groups [list [$group getName] [$group getInsts]]
        foreach inst [$group getInsts] { $group removeInst $inst }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes { odb::dbBox_create $region {*}$box }
    foreach item $groups {
        lassign $item group_name members
        set group [odb::dbGroup_create $region $group_name]
        foreach inst $members { $group addInst $inst }
    }
    puts "pre_detail_place: $name to $boxes, [llength [lindex $groups 0 1]] members"
}

# ties beside the SRAM pins
# Global placement spreads the ties of the SRAMs' constant pins up to 1.5 mm
# away, which breaks the pins' slew limit and leaves long antennas on them.
# Each tie whose only load is an SRAM pin goes beside that pin, outside the
# halo, before legalization.
set halo [expr {11 * [$block getDbUnitsPerMicron]}]
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getITerms]] != 2} continue
        foreach other [$net getITerms] {
            set tie [$other getInst]
            if {![$other isOutputSignal] || ![string match sg13g2_tie* [[$tie getMaster] getName]]} continue
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            if {abs([$pin yMin] - [$box yMin]) < abs([$pin yMax] - [$box yMax])} {
                set y [expr {[$box yMin] - $halo - [[$tie getMaster] getHeight]}]
            } else {
                set y [expr {[$box yMax] + $halo}]
            }
            $tie setLocation $x $y
            incr moved
        }
    }
}
puts "pre_detail_place: $moved ties moved beside their SRAM pins"
