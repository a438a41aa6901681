# CLOCK
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# MODE
# Scan shift enables the chains.
set_case_analysis 1 [get_ports scan_en]

# DERATES AND LIMITS
source [file join [file dirname [info script]] derates.sdc]
source [file join [file dirname [info script]] design_rules.sdc]

# TOP SIDE
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# PORTS
# Every port takes half the shift period, which covers the top's 10 ns
# tester budget and its routing to the partition.
set timed_inputs [get_ports {adc_hg adc_lg phase_rf phase_bucket rst_core_n upd_grant hist_armed op_* cfg_valid cfg_write cfg_addr cfg_wdata scan_in}]
set_input_delay {*}$core_clock -max 20.0 $timed_inputs
set_input_delay {*}$core_clock -min 0.0 $timed_inputs
# The phase word's minimum is that of func: the top's delay cells stand on
# these paths in every mode.
set_input_delay {*}$core_clock -min 0.20 [get_ports {phase_rf phase_bucket}]
set timed_outputs [get_ports {stream_word stream_valid upd_valid upd_bin upd_charge clear_done rd_* cfg_rvalid cfg_rdata scan_out}]
set_output_delay {*}$core_clock -max 20.0 $timed_outputs
set_output_delay {*}$core_clock -min 0.0 $timed_outputs

# LANE NUMBER
# lane_id is tied off at each instance in the top, so it never changes.
# The bound only keeps its paths in the timing report.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports lane_id]
# A constant has no hold to meet.
set_false_path -hold -from [get_ports lane_id]
