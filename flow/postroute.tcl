# Post-route repair, one round
#
# Reads a routed and filled database (XPIC_ROUND_IN), times it on the
# parasitics that postroute_extract.tcl extracted from its wires, scaled to
# the sign-off corners (XPIC_ROUND_SPEF with .slow, .nom and .fast), and
# writes the outcome to XPIC_ROUND_OUT with .status in place of .odb: clean
# when no corner shows a setup, hold, slew or capacitance miss, repaired when
# it repaired what was short, legalized with every unchanged cell locked,
# routed again only the nets whose pins changed and wrote XPIC_ROUND_OUT,
# and missed when misses remain and it may not or cannot change anything
# (XPIC_ROUND_LAST set, or a repair that changed no cell). flow.mk repeats
# rounds until one is not repaired, so that the last timing is always on the
# final wires. Run through ORFS's 'run' target with CORNERS set to slow, typ
# and fast, so that the platform's variables are set.
source $::env(SCRIPTS_DIR)/load.tcl
# The timer's threads crashed once here, on the ports' reference-pin input
# delays (sta::ArrivalVisitor::enqueueRefPinInputDelays), so timing and repair
# run on one thread and only the router gets them all.
set_thread_count 1
source $::env(XPIC_FLOW)/postroute_common.tcl
load_round
set block [ord::get_db_block]

if {[env_var_exists_and_non_empty XPIC_ROUND_SLACKS]} {
    source $::env(XPIC_ROOT)/scripts/endpoint_slacks.tcl
    xpic_write_endpoint_slacks $::env(XPIC_ROUND_SLACKS)
}

set misses [xpic_summary before]
if {$misses == 0} {
    xpic_status clean
    exit 0
}
if {[env_var_equals XPIC_ROUND_LAST 1]} {
    xpic_status missed
    exit 0
}

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
begin_changes

source $::env(XPIC_FLOW)/clock_split.tcl

# signoff-4 read two twins of 16 after a single split of a net of 32
split_clock_fanout postroute_clock_twin
# Register clock pins over the clock limit at the slow corner. Only nets
# that clock registers count: splitting tree nets above them by a twin on
# the parent lengthened the parents up to the core_clk port (postroute-5,
# 0.567 ns there), and sign-off judges register pins alone. A buffer is
# sized up to buf_16, and a buf_16 gets a repeater for its farther sinks, so
# that no parent net changes.
proc register_clock_slew {sta_net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $sta_net] {
        if {[get_property $pin direction] ne "input"} continue
        if {![get_property $pin is_clock]} continue
        set cell [get_cells -of_objects $pin]
        set db_inst [sta::sta_to_db_inst $cell]
        if {![[$db_inst getMaster] isSequential] || [string match sg13g2_*lgcp* [[$db_inst getMaster] getName]]} continue
        set slew [get_property $pin slew_max_rise]
        if {$slew > $worst} { set worst $slew }
    }
    return $worst
}
set strong [[ord::get_db] findMaster sg13g2_buf_16]
set ::clock_handled {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {[llength [$net getBTerms]]} continue
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} continue
    set worst [register_clock_slew $sta_net]
    if {$worst <= 0.16} continue
    dict set ::clock_handled [$net getName] 1
    set driver [clock_driver $net]
    if {$driver eq ""} continue
    set master [[$driver getMaster] getName]
    # A clock gate drives its branch's root wire alone: a strong buffer at
    # its output takes that wire over.
    if {[string match sg13g2_*lgcp_* $master]} {
        set box [[$driver findITerm GCLK] getBBox]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        while {[$block findInst "postroute_gate_buf_$::twins"] ne "NULL"} { incr ::twins }
        insert_buffer -buffer_cell sg13g2_buf_16 -net $sta_net \
            -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
            -buffer_name postroute_gate_buf_$::twins -net_name postroute_gate_buf_${::twins}_clk
        # the buffer on the gate's output drives the new net, which
        # insert_buffer names with a number appended
        set marked 0
        foreach iterm [[[$driver findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set buffer [$iterm getInst]
            if {![string match postroute_gate_buf_* [$buffer getName]]} continue
            [[$buffer findITerm X] getNet] setSigType CLOCK
            set marked 1
        }
        if {!$marked} { error "postroute: no buffer found on the output of clock gate [$driver getName]" }
        [[$driver findITerm GCLK] getNet] setSigType CLOCK
        puts [format "postroute: clock gate %s buffered (slew %.3f ns), postroute_gate_buf_%d" [$driver getName] $worst $::twins]
        incr ::twins
    } elseif {[string match sg13g2_buf_* $master] && $master ne "sg13g2_buf_16"} {
        $driver swapMaster $strong
        puts [format "postroute: clock buffer %s sized up from %s (slew %.3f ns)" [$driver getName] $master $worst]
    } else {
        split_clock_net $net [format "slew %.3f ns" $worst] 1
    }
}
global_connect

# Nets over the slew or capacitance limit on their extracted wires get a
# strong buffer at the driver. repair_design sees these wires only through
# its own estimate (it has no estimate of a routed net and falls back to the
# wire-load model, EST-0027), which misses routed detours, so these nets are
# found on the extraction first.
proc drv_nets {report} {
    sta::redirect_file_begin $report
    report_check_types -max_slew -max_capacitance -violators -digits 3
    sta::redirect_file_end
    set nets {}
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        # a bus pin is found by its plain name, a flop's pin by escaped brackets
        set plain [string map {\\ {}} $name]
        set pin [get_pins -quiet $plain]
        if {$pin eq ""} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $plain]] }
        if {$pin eq ""} {
            set port [get_ports -quiet $plain]
            if {$port eq ""} { error "postroute: violator $plain is neither a pin nor a port" }
            # get_nets takes no port (STA-0100); the port's net has its name
            set net [get_nets -quiet $plain]
            if {$net eq ""} { error "postroute: no net for port $plain" }
        } else {
            set net [get_nets -quiet -of_objects $pin]
        }
        if {$net eq ""} { error "postroute: violator $plain has no net" }
        dict set nets [get_full_name $net] $net
    }
    close $in
    return [dict values $nets]
}
set ::drv_buffers 0
foreach sta_net [drv_nets $::env(REPORTS_DIR)/[file rootname $::env(XPIC_ROUND_OUT)]_drv.txt] {
    set net [sta::sta_to_db_net $sta_net]
    set name [$net getName]
    # A tree net over a limit (clock buffers drove up to 423 fF, postroute-5)
    # gets a repeater for its farther sinks, as for clock slew.
    if {[$net getSigType] eq "CLOCK"} {
        if {[dict exists $::clock_handled $name] || [llength [$net getBTerms]]} continue
        dict set ::clock_handled $name 1
        split_clock_net $net "over a limit" 1
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || [llength [$net getBTerms]]} {
        puts "postroute: net $name over a limit has a port on it, left to repair_design"
        continue
    }
    set box [$driver getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    while {[$block findInst "postroute_drv_buf_$::drv_buffers"] ne "NULL"} { incr ::drv_buffers }
    # insert_buffer refuses some nets that reach a port only through the
    # timer's view (STA-0100); those are left to repair_design
    if {[catch {insert_buffer -buffer_cell sg13g2_buf_8 -net $sta_net \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name postroute_drv_buf_$::drv_buffers -net_name postroute_drv_net_$::drv_buffers} message]} {
        puts "postroute: net $name over a limit not buffered ($message), left to repair_design"
        continue
    }
    puts "postroute: $name over a limit, buffered at its driver [[$driver getInst] getName] by postroute_drv_buf_$::drv_buffers"
    incr ::drv_buffers
}

# The resizer times on the extraction alone. It then has no estimate for a
# net that it changes or adds (EST-0027) and takes it as a wire-load net, so
# its buffering moves fail (RSZ-0075) and setup is repaired by sizing and pin
# swaps; the nets over a limit are buffered above. Placement or global-route
# estimates under the extraction were tried on a test database: with
# incremental global routing active, insert_buffer, repair_design and
# repair_timing stop on them (EST-0104), or the session crashes.

# The corners' parasitics are those of sign-off, and the next round times
# the new wires, so the margins only cover the wires that a repair adds:
# 10% on slew and capacitance, 0.1 ns on setup and 0.2 ns on hold, since
# repairs that met 0.1 ns of hold on their estimates read up to -0.085 ns
# once their wires were routed (postroute-5c), and sizing lost up to 0.2 ns
# of setup likewise. The two weakest
# buffers are kept out, since the resizer sees no wire on the nets it adds:
# a buf_1 repeater that it placed read 1.5 ns once routed.
# Delay cells are kept out of all but hold repair: repair_design took
# dlygate4sd3_1 as a fanout buffer, one of which drove 215 fF at a 1.36 ns
# slew on the lane's multiplier (postroute-5, -1.008 ns).
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use [concat {sg13g2_buf_1 sg13g2_buf_2} $delay_cells]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -repair_tns 100

# useful skew
# Sizing left the top bits of the lane's weight sum 0.15 to 0.2 ns short
# after each reroute, on a path whose capturing register is clocked 0.30 ns
# before the launching one (postroute-5). A register within 0.25 ns of
# failing after sizing, with 0.5 ns to spare on its own outputs and 0.15 ns
# of hold at its inputs, is clocked later by a buffer at its clock pin, one
# buffer for such registers of a leaf. A later clock does not change with
# the new wires as sizing did.
# Port registers keep the tree's clock, since sign-off bounds their skew to
# 0.5 ns: delayed u_cfg registers took u_cfg.parse_q[0] to 0.529 ns after
# the port registers' mean (signoff-22).
set ::port_registers {}
foreach {side option count} {input -from 1 output -to 100} {
    set ports [get_ports -quiet {sample_* cfg_* tap_* soft_*} -filter "direction==$side"]
    set pins {}
    foreach path [find_timing_paths $option $ports -path_delay max -group_path_count 100000 \
            -endpoint_path_count $count] {
        lappend pins [get_property $path startpoint] [get_property $path endpoint]
    }
    foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] != 1} continue
        if {![[[sta::sta_to_db_inst $cell] getMaster] isSequential]} continue
        dict set ::port_registers [get_full_name $cell] 1
    }
}
puts "useful skew: [dict size $::port_registers] port registers kept on the tree's clock"
proc delay_capture_clocks {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set leaves {}
    # the path ends are read out first, since later slack queries free them
    set pins {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -slack_max 0.25] {
        lappend pins [get_property $path endpoint]
    }
    foreach pin $pins {
        if {[get_property $pin direction] ne "input"} continue
        set cell [get_cells -of_objects $pin]
        if {[dict exists $::port_registers [get_full_name $cell]]} continue
        set inst [sta::sta_to_db_inst $cell]
        set name [[$inst getMaster] getName]
        if {![[$inst getMaster] isSequential] || [string match sg13g2_*lgcp* $name]} continue
        set clock_iterm [$inst findITerm CLK]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
        set spare 1e9
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
            set slack [get_property $output slack_max]
            if {$slack < $spare} { set spare $slack }
        }
        set hold 1e9
        foreach input [get_pins -of_objects $cell -filter "direction==input"] {
            if {[get_property $input is_clock]} continue
            set slack [get_property $input slack_min]
            if {$slack < $hold} { set hold $slack }
        }
        if {$spare < 0.5 || $hold < 0.15} {
            puts [format "useful skew: %s not delayed (outputs %.3f ns, hold %.3f ns)" [$inst getName] $spare $hold]
            continue
        }
        dict lappend leaves [[$clock_iterm getNet] getName] $clock_iterm
    }
    set count 0
    dict for {leaf iterms} $leaves {
        set net [$block findNet $leaf]
        set sx 0
        set sy 0
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] x y
            incr sx $x
            incr sy $y
        }
        while {[$block findInst "postroute_skew_buf_$count"] ne "NULL"} { incr count }
        set buffer [odb::dbInst_create $block $master "postroute_skew_buf_$count"]
        $buffer setLocation [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
        $buffer setPlacementStatus PLACED
        set skew_net [odb::dbNet_create $block "postroute_skew_buf_${count}_clk"]
        $skew_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $skew_net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $skew_net
        }
        puts "useful skew: [llength $iterms] registers on $leaf behind postroute_skew_buf_$count"
        incr count
    }
    return $count
}
# a second buffer where one was not enough
set skew_buffers 0
for {set pass 0} {$pass < 2} {incr pass} {
    set added [delay_capture_clocks]
    if {!$added} break
    incr skew_buffers $added
}
if {$skew_buffers} {
    global_connect
    repair_timing -setup -setup_margin 0.1 -repair_tns 100
}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0.1
xpic_summary repaired

# a round whose repair changes no cell stops the loop
if {![any_cell_changed]} {
    puts "postroute: the repair changed no cell"
    xpic_status missed
    exit 0
}

finish_changes $::env(RESULTS_DIR)/$::env(XPIC_ROUND_OUT) \
    $::env(REPORTS_DIR)/[file rootname $::env(XPIC_ROUND_OUT)]_drc.rpt
xpic_status repaired
