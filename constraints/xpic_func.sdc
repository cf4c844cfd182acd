source /opt/signoff/sdc.tcl

# clocks
set core_period 7.1428
set smp_period 8.3333
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name smp_clk -period $smp_period [get_ports smp_clk]
set_clock_uncertainty -setup 0.2143 [get_clocks core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk smp_clk}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan controls
# Both are held off in functional operation. The flow reads this file with
# ::scan_controls_free set, so that shift paths are repaired for hold too.
if {![info exists ::scan_controls_free]} {
    set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# drivers and loads
set clock_ports [get_ports {core_clk smp_clk}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

set core_io [at_mean_arrival core_clk]
set smp_io [at_mean_arrival smp_clk]

# samples
set_input_delay {*}$smp_io -max 3.3 [get_ports sample_*]
set_input_delay {*}$smp_io -min 0.0 [get_ports sample_*]

# configuration streams
set cfg_inputs [get_ports {cfg_in_valid cfg_in_data[*] cfg_in_last cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*] cfg_out_last}]
set_input_delay {*}$core_io -max 3.2 $cfg_inputs
set_input_delay {*}$core_io -min 0.0 $cfg_inputs
set_output_delay {*}$core_io -max 3.2 $cfg_outputs
set_output_delay {*}$core_io -min 0.0 $cfg_outputs

# tap link
set tap_outputs [get_ports {tap_valid tap_data[*] tap_last}]
set_input_delay {*}$core_io -max 2.9 [get_ports tap_ready]
set_input_delay {*}$core_io -min 0.0 [get_ports tap_ready]
set_output_delay {*}$core_io -max 2.9 $tap_outputs
set_output_delay {*}$core_io -min 0.0 $tap_outputs

# soft-decision bus
set_input_delay {*}$core_io -max 3.6 [get_ports soft_in_*]
set_input_delay {*}$core_io -min 0.0 [get_ports soft_in_*]
set_output_delay {*}$core_io -max 3.6 [get_ports soft_out_*]
set_output_delay {*}$core_io -min 0.0 [get_ports soft_out_*]

# scan ports
set scan_budget [expr {0.3 * $core_period}]
set_input_delay {*}$core_io -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_io -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_io -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_io -min 0.0 [get_ports {scan_out[*]}]
if {[info exists ::scan_controls_free]} {
    set_input_delay {*}$core_io -max $scan_budget [get_ports {test_mode scan_en}]
    set_input_delay {*}$core_io -min 0.0 [get_ports {test_mode scan_en}]
    set_input_delay {*}$smp_io -max [expr {0.3 * $smp_period}] -add_delay [get_ports {test_mode scan_en}]
    set_input_delay {*}$smp_io -min 0.0 -add_delay [get_ports {test_mode scan_en}]
}

# resets
# Both resets assert asynchronously and are released through a synchronizer in
# every domain that they clear, so they have no budget. Their paths are bounded
# to one core_clk period to keep the assertion inside a cycle at every flop.
set_input_delay {*}$core_io 0.0 [get_ports core_rst_n]
set_input_delay {*}$smp_io 0.0 [get_ports smp_rst_n]
set reset_ports [get_ports {core_rst_n smp_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
# the release is synchronized, so the raw reset has no hold requirement
set_false_path -hold -from $reset_ports

# clock domain crossings
# Every path between the two clocks ends in a synchronizer or in the FIFO read
# word, which is sampled only after its Gray pointer has been synchronized. A
# bound of one core_clk period, the faster clock, keeps every Gray pointer to
# one changing bit in flight and the FIFO word settled before it is read.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk]
# the two clocks are asynchronous, so a hold check between them means nothing
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]
