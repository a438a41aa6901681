source [file join [file dirname [info script]] setup.tcl]
require_env {SDC_FILE}

read_top_libraries
read_def $results/eco/${design}_eco.def
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# FILL
# Plain fill cells only. Decap added to routed rows breaks the kit's M1.b,
# so it goes in before the global route.
filler_placement $fill_cells
connect_supplies
check_placement -verbose
check_supplies {VDD VSS}
report_utilization final

# CHECKS
check_antennas -report_file $results/final/${design}_antenna.rpt

# The DEF is written ahead of extraction, which drops the router's patches.
write_def $results/final/${design}.def
write_verilog $results/final/${design}.v
write_verilog -include_pwr_gnd $results/final/${design}_pg.v

# TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $results/final/${design}.spef
read_spef $results/final/${design}.spef
report_clock_balance
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 3 > $results/final/${design}_worst_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -digits 3 > $results/final/${design}_worst_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
