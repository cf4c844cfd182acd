# Holds a placed database to the flow's rules: every endpoint constrained and
# every SDC name matched, in each mode, macros legal and every supply pin
# connected. The database and the SDC file come in XPIC_DB and XPIC_SDC.
set database $::env(XPIC_DB)
set sdc_file $::env(XPIC_SDC)
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# views
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $sram_dir/RM_IHPSG13_*_slow_1p08V_125C.lib] {
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        fail "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] \
                && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
            fail "macro $name lies on row [$row getName]"
            break
        }
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}
puts "checked [llength $macros] macros"

# supply pins
# Cells are not on their rows yet, so the grid check covers the grid and the
# macros, and every cell's supply pins are checked by their nets.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr unconnected] <= 20} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected > 20} { fail "[expr {$unconnected - 20}] more supply pins unconnected" }
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[llength [$net getBTerms]] == 0} { fail "supply net [$net getName] has no block pin" }
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
        fail "supply net [$net getName]: $message"
    }
}

# constraints
# A name that matches nothing only warns in OpenSTA, so the object queries
# are counted while the SDC is read.
set ::unmatched 0
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::sta::$command ::sta::checked_$command
    proc ::sta::$command {args} [string map [list COMMAND $command] {
        set found [::sta::checked_COMMAND {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            puts "FAIL COMMAND $args matches nothing"
            incr ::unmatched
        }
        return $found
    }]
    catch {rename ::$command ""}
    proc ::$command {args} "tailcall ::sta::$command {*}\$args"
}
puts "reading $sdc_file"
read_sdc $sdc_file
if {$::unmatched} { fail "$::unmatched queries in $sdc_file match nothing" }

# the timer's own checks, unconstrained endpoints among them
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    fail "[lindex $problem 0] ([llength [lrange $problem 1 end]] objects)"
    foreach object [lrange $problem 1 10] { puts "  $object" }
}

if {$failures} {
    puts "check_place: $failures failures with $sdc_file"
    exit 1
}
puts "check_place: clean with $sdc_file"
