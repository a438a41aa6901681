# CLOCKS
create_clock -name clk_core -period 8.00 [get_ports clk_core]
create_clock -name clk_link -period 12.5 [get_ports clk_link]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode holds scan shift off and keeps the reset synchronizers in
# the reset paths.
set_case_analysis 0 [get_ports scan_en]
# scan_mode is static and low in the application
set_case_analysis 0 [get_ports scan_mode]

# DERATES AND LIMITS
source [file join [file dirname [info script]] derates.sdc]
source [file join [file dirname [info script]] design_rules.sdc]

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ADC AND PHASE WORD
set core_clock [at_mean_arrival clk_core]
set adc_ports [get_ports {adc_hg* adc_lg*}]
set_input_delay {*}$core_clock -max 3.5 $adc_ports
set_input_delay {*}$core_clock -min 0.0 $adc_ports
set phase_ports [get_ports {phase_rf phase_bucket}]
set_input_delay {*}$core_clock -max 4.7 $phase_ports
set_input_delay {*}$core_clock -min 0.0 $phase_ports

# FEEDBACK STREAM
set stream_ports [get_ports {fb_word* fb_valid}]
set_output_delay {*}$core_clock -max 4.3 $stream_ports
set_output_delay {*}$core_clock -min 0.0 $stream_ports

# LINK
set link_clock [at_mean_arrival clk_link]
set link_inputs [get_ports {link_ro_ready link_cfg_data link_cfg_valid}]
set_input_delay {*}$link_clock -max 5.6 $link_inputs
set_input_delay {*}$link_clock -min 0.0 $link_inputs
set link_outputs [get_ports {link_ro_data link_ro_valid link_cfg_ready}]
set_output_delay {*}$link_clock -max 5.6 $link_outputs
set_output_delay {*}$link_clock -min 0.0 $link_outputs

# RESETS
# rst_link_n enters only the data inputs of its two synchronizers, one in
# each clock. rst_core_n asserts the core domain asynchronously and is
# released through the synchronizers. Both must arrive within one core cycle.
set_max_delay [get_property [get_clocks clk_core] period] -ignore_clock_latency -from [get_ports {rst_core_n rst_link_n}]
# Release is resynchronized, so there is no hold to meet.
set_false_path -hold -from [get_ports {rst_core_n rst_link_n}]

# SCAN
# Chains 0 to 37 hold clk_core registers, chains 38 and 39 clk_link ones.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 38} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 10.0 [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0.0 [get_ports $core_scan_in]
set_input_delay {*}$link_clock -max 10.0 [get_ports {scan_in[38] scan_in[39]}]
set_input_delay {*}$link_clock -min 0.0 [get_ports {scan_in[38] scan_in[39]}]
set_output_delay {*}$core_clock -max 10.0 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0.0 [get_ports $core_scan_out]
set_output_delay {*}$link_clock -max 10.0 [get_ports {scan_out[38] scan_out[39]}]
set_output_delay {*}$link_clock -min 0.0 [get_ports {scan_out[38] scan_out[39]}]

# With scan_en low every scan flop loads its functional input, so nothing
# captures the chain inputs. Only their hold check is kept.
set_false_path -setup -from [get_ports scan_in*]
# The chain outputs carry no functional data.
set_false_path -to [get_ports scan_out*]

source [file join [file dirname [info script]] crossings.sdc]
