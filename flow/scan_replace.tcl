# Every flop becomes its scan twin, keeping its name and nets, with the scan
# enable on scan_en. Scan data is joined after global placement, in
# scan_stitch.tcl. This runs before the power grid because the flow's own
# scan_replace crashes on IHP once the grid is built.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set replaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $scan_twin [$master getName]]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin [$master getName]]] $name]
    dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
    [$twin findITerm SCE] connect $scan_enable
    incr replaced
}
puts "scan_replace: $replaced flops replaced by scan flops"

# flops without a scan twin would break a chain
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_sdf* [$master getName]] \
            && ![string match sg13g2_*lgcp* [$master getName]]} {
        utl::warn FLW 910 "[$inst getName] ([$master getName]) stays out of the scan chains"
    }
}
