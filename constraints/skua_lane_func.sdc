# CLOCK
create_clock -name clk_core -period 8.00 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# MODE
# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]

# DERATES AND LIMITS
source [file join [file dirname [info script]] derates.sdc]
source [file join [file dirname [info script]] design_rules.sdc]

# TOP SIDE
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# WEST EDGE
set adc_ports [get_ports {adc_hg adc_lg}]
set_input_delay {*}$core_clock -max 4.15 $adc_ports
set_input_delay {*}$core_clock -min 0.0 $adc_ports
# The top's delay cells must hold the phase word later than this minimum
# after the partition's clock at the fast corner, fresh and aged, in flat
# timing. The minimum stays below what the top delivers, so that the
# partition's own hold repair leaves the phase inputs alone.
set phase_ports [get_ports {phase_rf phase_bucket}]
set_input_delay {*}$core_clock -max 6.25 $phase_ports
set_input_delay {*}$core_clock -min 0.20 $phase_ports

# EAST EDGE
# The top registers these inputs within about 150 um of the edge.
set east_inputs [get_ports {upd_grant hist_armed op_* cfg_valid cfg_write cfg_addr cfg_wdata scan_in}]
set_input_delay {*}$core_clock -max 4.35 $east_inputs
set_input_delay {*}$core_clock -min 0.0 $east_inputs

# The top's allocator takes the update straight from the pin, so every
# output register must stand at the edge: the 1.5 ns left inside is clock
# to output and a short wire at the slow corner with the late derate.
set east_outputs [get_ports {stream_word stream_valid upd_valid upd_bin upd_charge clear_done rd_* cfg_rvalid cfg_rdata scan_out}]
set_output_delay {*}$core_clock -max 6.5 $east_outputs
set_output_delay {*}$core_clock -min 0.0 $east_outputs

# RESET
# The synchronized reset must reach about 4,000 flops across the 3 mm strip,
# so the top delivers it early and recovery keeps most of the cycle.
set_input_delay {*}$core_clock -max 2.5 [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_core_n]

# LANE NUMBER
# lane_id is tied off at each instance in the top, so it never changes.
# The bound of one core period only keeps its paths in the timing report.
set_max_delay [get_property [get_clocks clk_core] period] -ignore_clock_latency -from [get_ports lane_id]
# A constant has no hold to meet.
set_false_path -hold -from [get_ports lane_id]
