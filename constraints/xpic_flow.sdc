# the functional constraints with test_mode and scan_en left free
set ::scan_controls_free 1
source $::env(XPIC_CONSTRAINTS)/xpic_func.sdc

# scan controls
# Both sign-off modes hold test_mode and scan_en constant by case analysis, so
# their setup at the functional period is never a real path. They stay free
# here only so that shift paths get hold repair.
set_false_path -setup -from [get_ports {test_mode scan_en}]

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
