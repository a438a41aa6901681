# CLOCKS
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_link -period 40.0 [get_ports clk_link]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Scan shift: the chains are enabled
set_case_analysis 1 [get_ports scan_en]
# and the resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# DERATES AND LIMITS
source [file join [file dirname [info script]] derates.sdc]
source [file join [file dirname [info script]] design_rules.sdc]

# TESTER
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE PORTS
set core_clock [at_mean_arrival clk_core]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 38} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {adc_hg* adc_lg* phase_rf phase_bucket} $core_scan_in]]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set core_outputs [get_ports [concat {fb_word* fb_valid} $core_scan_out]]
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# LINK PORTS
set link_clock [at_mean_arrival clk_link]
set link_inputs [get_ports {link_ro_ready link_cfg_data link_cfg_valid scan_in[38] scan_in[39]}]
set_input_delay {*}$link_clock -max 10.0 $link_inputs
set_input_delay {*}$link_clock -min 0.0 $link_inputs
set link_outputs [get_ports {link_ro_data link_ro_valid link_cfg_ready scan_out[38] scan_out[39]}]
set_output_delay {*}$link_clock -max 10.0 $link_outputs
set_output_delay {*}$link_clock -min 0.0 $link_outputs

# RESETS
# With scan_mode high both resets reach the registers of both clocks
# directly, and the tester drives them like any other input.
set reset_ports [get_ports {rst_core_n rst_link_n}]
set_input_delay {*}$core_clock -max 10.0 $reset_ports
set_input_delay {*}$core_clock -min 0.0 $reset_ports
set_input_delay {*}$link_clock -max 10.0 -add_delay $reset_ports
set_input_delay {*}$link_clock -min 0.0 -add_delay $reset_ports

source [file join [file dirname [info script]] crossings.sdc]
