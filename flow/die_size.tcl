# Sizes the die from the synthesized netlist and prints it as make settings.
# Buffers from synthesis are removed at the floorplan and every flop becomes
# its scan twin there, so the area is counted as it will enter placement.
set utilization 0.50
set aspect 2.2
set margin 30.0
read_db $::env(XPIC_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[string match sg13g2_buf_* $name]} continue
    if {[regexp {^sg13g2_(dfrbpq?_\d)$} $name -> flop]} {
        set name sg13g2_s$flop
        set master [$db findMaster $name]
        incr flops
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# solve (aspect * h - 2 margin) * (h - 2 margin) = core area for the die height
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# core on whole rows and sites
set row_height 3.78
set site_width 0.48
set core_height [expr {ceil(($die_height - 2 * $margin) / $row_height) * $row_height}]
set core_width [expr {ceil(($aspect * ($core_height + 2 * $margin) - 2 * $margin) / $site_width) * $site_width}]
# the core's corner on the site and row grid, 30.24 um in from the die's
set margin 30.24
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "# cells %.0f um2 (%d flops as scan flops), macros %.0f um2, utilization %.3f" \
    $cell_area $flops $macro_area [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts [format "CORE_AREA = %.2f %.2f %.2f %.2f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
