# The patched top: checks, netlists and timing on the layout tool's
# extraction, as the final stage writes them for the base.
source [file join [file dirname [info script]] setup.tcl]
require_env {SDC_FILE ECO_DIR}

read_top_libraries
read_def $::env(ECO_DIR)/${design}.def
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# CHECKS
check_placement -verbose
check_supplies {VDD VSS}
detailed_route -check_only -output_drc $::env(ECO_DIR)/${design}_drc.rpt
set report [open $::env(ECO_DIR)/${design}_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "router markers: $markers"
if {$markers > 0} {
    error "eco final: $markers router markers, see $::env(ECO_DIR)/${design}_drc.rpt"
}
check_antennas -report_file $::env(ECO_DIR)/${design}_antenna.rpt
report_utilization final

write_verilog $::env(ECO_DIR)/${design}.v
write_verilog -include_pwr_gnd $::env(ECO_DIR)/${design}_pg.v

# TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(ECO_DIR)/${design}.spef
read_spef $::env(ECO_DIR)/${design}.spef
report_worst_slack -max
report_worst_slack -min
report_tns
# The nets that the edits changed, as the edit stage listed them
set stream [open $::env(ECO_DIR)/../edit/eco_nets.txt]
set patch_nets {}
foreach name [lsearch -all -inline -not [split [read $stream] \n] {}] {
    lappend patch_nets {*}[get_nets -quiet [string map {[ \\[ ] \\]} $name]]
}
close $stream
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -digits 3 > $::env(ECO_DIR)/${design}_worst_hold_paths.rpt
report_checks -path_delay max -through $patch_nets -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $::env(ECO_DIR)/${design}_eco_paths.rpt
report_checks -path_delay min -through $patch_nets -group_path_count 10 -format full_clock_expanded \
    -digits 3 > $::env(ECO_DIR)/${design}_eco_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
