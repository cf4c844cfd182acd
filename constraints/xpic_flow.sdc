# the functional constraints with test_mode and scan_en left free
set ::scan_controls_free 1
source $::env(XPIC_CONSTRAINTS)/xpic_func.sdc

# clock slew
# Sign-off allows 150 ps at the registers' clock pins at the typical corner;
# the tree is built to that figure at the slow one, for margin.
set_max_transition 0.15 -clock_path [all_clocks]

# driver load
# Sign-off holds every driver to 300 fF at each corner; the flow keeps 10% back
# for the estimates.
set_max_capacitance 0.27 [current_design]

# data slew
# IHP has a single drive of xor2 and xnor2, and repair_timing strings dozens
# of rebuffer cells on such a net in place of a repeater (cts-7). Long data
# wires are buffered by repair_design instead, to this slew.
set_max_transition 0.75 [current_design]

# scan controls
# Both sign-off modes hold test_mode and scan_en constant by case analysis, so
# no path starts at either port. They stay free here only so that the scan
# data paths of shift get hold repair. Hold repair on the ports' own nets once
# turned their fanout buffers into delay cells, whose long wires to the clock
# gates then broke the slew limit (signoff-3, 3.8 ns at the SCE pins).
set_false_path -from [get_ports {test_mode scan_en}]

# The raw resets reach the flops beyond the reset synchronizers only through
# the synchronizers' scan bypass, which sign-off times in no mode: in func
# test_mode is 0, and in shift both resets are held at 1. With test_mode left
# free here, the func bound of one period would have the flow repair the
# whole reset fan-out for a path that does not exist, so the flow bounds the
# resets at the shift period and keeps the func bound on the flops that the
# raw resets reach in func: the synchronizers.
set flow_reset_ports [get_ports {core_rst_n smp_rst_n}]
set_max_delay 40.0 -ignore_clock_latency -from $flow_reset_ports
set_max_delay $core_period -ignore_clock_latency -from $flow_reset_ports \
    -to [get_cells {u_rst_core.stage_q* u_rst_smp.stage_q* u_rst_core_in_smp.stage_q* u_smp_rst_in_core.*}]
