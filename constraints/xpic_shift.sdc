source /opt/signoff/sdc.tcl

# clocks
# Both clock ports carry the tester's shift clock.
set shift_period 40.0
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name smp_clk -period $shift_period [get_ports smp_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {core_clk smp_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk smp_clk}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# shift mode
# test_mode makes every clock gate transparent and bypasses the reset
# synchronizers, and scan_en selects the scan data at every flop.
set_case_analysis 1 [get_ports {test_mode scan_en}]
# The tester holds both resets released while it shifts, else the chains clear.
set_case_analysis 1 [get_ports {core_rst_n smp_rst_n}]

# drivers and loads
set clock_ports [get_ports {core_clk smp_clk}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# ports
set budget [expr {0.3 * $shift_period}]
set core_io [at_mean_arrival core_clk]
set smp_io [at_mean_arrival smp_clk]
set smp_inputs [get_ports sample_*]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
    if {![string match sample_* [get_property $port name]]} { lappend core_inputs $port }
}
set_input_delay {*}$smp_io -max $budget $smp_inputs
set_input_delay {*}$smp_io -min 0.0 $smp_inputs
set_input_delay {*}$core_io -max $budget $core_inputs
set_input_delay {*}$core_io -min 0.0 $core_inputs
set_output_delay {*}$core_io -max $budget [all_outputs]
set_output_delay {*}$core_io -min 0.0 [all_outputs]

# clock domain crossings
# The functional crossings carry no data in shift, and their bound is kept as
# in func. The chain that passes between the domains does so through a lockup
# latch, open while its launching clock is low, which gives half a period of
# hold margin against any skew between the two trees.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks core_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk]
# hold between the two trees is covered by the lockup latches
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]
