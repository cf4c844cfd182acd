set views $::env(XPIC_VIEWS)
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $views/xpic.lef
set master [[ord::get_db] findMaster xpic]
if {$master eq "NULL"} { error "check_views: xpic.lef has no macro xpic" }

set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
    } else {
        lappend pins [$mterm getName]
    }
}
puts [format "xpic.lef: %.2f x %.2f um, %d signal pins, supplies %s" [expr {[$master getWidth] / 1000.0}] \
    [expr {[$master getHeight] / 1000.0}] [llength $pins] [lsort $supplies]]
if {[lsort $supplies] ne {VDD VSS}} { error "check_views: xpic.lef has supplies '$supplies', not VDD and VSS" }

# Every signal pin has an arc but the scan controls, which func holds at 0,
# and the four reserved header bits, which nothing reads.
set untimed {test_mode scan_en cfg_in_data[24] cfg_in_data[25] cfg_in_data[26] cfg_in_data[27]}
foreach corner {slow typ fast} {
    read_liberty $views/xpic_$corner.lib
    set cell [get_lib_cells xpic_$corner/xpic]
    set timed {}
    set arcs [lindex [get_timing_edges -of_objects $cell] 0]
    foreach arc $arcs { dict set timed [[$arc to] name] 1 }
    set missing {}
    foreach pin $pins {
        if {![dict exists $timed $pin] && $pin ni $untimed} { lappend missing $pin }
    }
    puts "xpic_$corner.lib: [llength $arcs] arc sets, [llength $missing] pins without one"
    if {[llength $missing]} { error "check_views: no arc at [lrange $missing 0 9] in xpic_$corner.lib" }
}
