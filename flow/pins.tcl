set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_llx [expr {double([$die xMin]) / $dbu}]
set die_urx [expr {double([$die xMax]) / $dbu}]

proc ports_matching {args} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
        }
    }
    return $names
}

proc macro_edge {wrapper edge} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$wrapper\[./\]*" [$inst getName]]} {
            return [expr {double([[$inst getBBox] $edge]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
        }
    }
    utl::error FLW 920 "no macro found inside $wrapper"
}

# north-west window: clocks, resets, samples, configuration and test
set window_end [expr {$die_llx + 30.0 + 200.0}]
set_io_pin_constraint -region top:[format %.2f $die_llx]-[format %.2f $window_end] -pin_names [ports_matching \
    core_clk smp_clk core_rst_n smp_rst_n sample_* cfg_* test_mode scan_en scan_in* scan_out*]

# south-east window: tap link
set tap_start [expr {$die_urx - 30.0 - 300.0}]
set_io_pin_constraint -region bottom:[format %.2f $tap_start]-[format %.2f $die_urx] \
    -pin_names [ports_matching tap_*]

# soft-decision bus across the middle band, in on the west and out on the east
set band_bottom [macro_edge u_acc_p0 yMax]
set band_top [macro_edge u_cap_h1 yMin]
set band [format %.2f-%.2f [expr {$band_bottom + 15.0}] [expr {$band_top - 15.0}]]
set_io_pin_constraint -region left:$band -pin_names [ports_matching soft_in_*]
set_io_pin_constraint -region right:$band -pin_names [ports_matching soft_out_*]
