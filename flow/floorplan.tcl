source $::env(XPIC_FLOW)/scan_replace.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]

proc find_macro {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$wrapper\[./\]*" [$inst getName]]} {
            return $inst
        }
    }
    utl::error FLW 901 "no macro found inside $wrapper"
}

proc macro_width {wrapper} {
    set master [[find_macro $wrapper] getMaster]
    return [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_height {wrapper} {
    set master [[find_macro $wrapper] getMaster]
    return [expr {double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Snaps x to the site grid and y to the rows, so that macro edges meet row
# and track boundaries.
proc place_on_grid {wrapper x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set core [[ord::get_db_block] getCoreArea]
    set core_llx [expr {double([$core xMin]) / $dbu}]
    set core_lly [expr {double([$core yMin]) / $dbu}]
    set x [expr {$core_llx + floor(($x - $core_llx) / 0.48) * 0.48}]
    set y [expr {$core_lly + floor(($y - $core_lly) / 3.78 + 1e-6) * 3.78}]
    set inst [find_macro $wrapper]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "macro %-10s %-32s %s at %9.2f %9.2f" $wrapper [[$inst getMaster] getName] $orient $x $y]
}

# bands from north to south
# The three gaps keep the proportions 150 : 220 : 320 of the north channel,
# middle band and south channel, scaled to the height that the macros leave.
set north_height [expr {[macro_height u_cap_h0] + [macro_height u_cap_h1]}]
set south_height [expr {[macro_height u_acc_p0] + [macro_height u_acc_d]}]
set band_scale [expr {($core_height - $north_height - $south_height) / 690.0}]
set north_channel [expr {150.0 * $band_scale}]
set middle_band [expr {220.0 * $band_scale}]
set south_channel [expr {320.0 * $band_scale}]
puts [format "bands: north channel %.1f, middle %.1f, south channel %.1f um (scale %.3f)" \
    $north_channel $middle_band $south_channel $band_scale]
if {$band_scale < 0.8} {
    utl::error FLW 902 "the core is too low for the macro bands (scale $band_scale)"
}

# north rows
# The outer row is in R0 against the north edge and the inner row in MX, so
# both pin edges face the channel between them. The north-west window holds
# the sample, configuration and test pins with the sample input and FIFO.
set north_window 200.0
set north_row {u_cap_h0 u_cap_v0 u_wt_0}
set inner_row {u_cap_h1 u_cap_v1 u_wt_1}
set north_width 0.0
foreach wrapper $north_row { set north_width [expr {$north_width + [macro_width $wrapper]}] }
set north_gap [expr {($core_width - $north_window - $north_width) / 2.0}]
if {$north_gap < 100.0} {
    utl::error FLW 903 "gaps of [format %.1f $north_gap] um between the north macros are too narrow"
}
set channel_top [expr {$core_ury - [macro_height u_cap_h0]}]
set channel_bottom [expr {$channel_top - $north_channel}]
set x [expr {$core_llx + $north_window}]
foreach outer $north_row inner $inner_row {
    place_on_grid $outer $x [expr {$core_ury - [macro_height $outer]}] R0
    place_on_grid $inner $x [expr {$channel_bottom - [macro_height $inner]}] MX
    set x [expr {$x + [macro_width $outer] + $north_gap}]
}

# south rows
# The inner row is in R0 above the solver channel and the outer row in MX on
# the south edge. The south-east window holds the tap pins and the unload
# register stage.
set tap_window 300.0
set south_inner {u_acc_p0 u_acc_p1 u_acc_p2}
set south_outer {u_acc_d u_acc_o u_acc_p3}
set south_width 0.0
foreach wrapper $south_inner { set south_width [expr {$south_width + [macro_width $wrapper]}] }
set south_gap [expr {($core_width - $tap_window - $south_width) / 2.0}]
if {$south_gap < 40.0} {
    utl::error FLW 904 "gaps of [format %.1f $south_gap] um between the south macros are too narrow"
}
set solver_top [expr {$core_lly + [macro_height u_acc_d] + $south_channel}]
set x $core_llx
foreach inner $south_inner outer $south_outer {
    place_on_grid $inner $x $solver_top R0
    place_on_grid $outer $x $core_lly MX
    set x [expr {$x + [macro_width $inner] + $south_gap}]
}

# soft-bus stages
# Each register stage of the pass-through bus is held in a region of the
# middle band, at one third and two thirds of the width, so that its three
# segments are about equal. Stage 1 is found by name. Stage 2 is found as the
# soft_pipe flops that stage 1 drives, because synthesis may name them after
# the output port.
proc stage_flops {stage} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isSequential] || ![string match "u_soft_pipe\[./\]*" [$inst getName]]} continue
        if {$stage == 1} {
            if {[string match "u_soft_pipe\[./\]stage1_*" [$inst getName]]} { lappend found $inst }
            continue
        }
        set data [$inst findITerm D]
        if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
        set net [$data getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match "u_soft_pipe\[./\]stage1_*" [[$iterm getInst] getName]]} {
                lappend found $inst
            }
        }
    }
    return $found
}

set middle_bottom [expr {$solver_top + [macro_height u_acc_p0] + 10.0}]
set middle_top [expr {$channel_bottom - [macro_height u_cap_h1] - 10.0}]
set stage_width 120.0
foreach stage {1 2} {
    set center [expr {$core_llx + $stage * $core_width / 3.0}]
    set region [odb::dbRegion_create $block soft_stage$stage]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region soft_stage$stage]
    odb::dbBox_create $region \
        [expr {round(($center - $stage_width / 2) * $dbu)}] [expr {round($middle_bottom * $dbu)}] \
        [expr {round(($center + $stage_width / 2) * $dbu)}] [expr {round($middle_top * $dbu)}]
    set members [stage_flops $stage]
    foreach inst $members { $group addInst $inst }
    puts "region soft_stage$stage holds [llength $members] registers"
    if {[llength $members] != 161} {
        utl::error FLW 905 "found [llength $members] soft-bus registers of stage $stage, not 161"
    }
}
