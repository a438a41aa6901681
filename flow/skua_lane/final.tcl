source [file join [file dirname [info script]] setup.tcl]
require_env {SDC_FILE FLOW_HOME}

read_corner_libraries $srams {slow fast}
read_def $results/route/${design}_routed.def
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_layer_parasitics

# CHECKS
check_placement -verbose
check_supplies {VDD VSS}
detailed_route -check_only -output_drc $results/final/${design}_drc.rpt
set report [open $results/final/${design}_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "router markers: $markers"
check_antennas -report_file $results/final/${design}_antenna.rpt
report_utilization final

# The DEF is written ahead of extraction, which drops the router's patches.
write_def $results/final/${design}.def
write_verilog -remove_cells {sg13g2_fill_*} $results/final/${design}.v

# TIMING
# Wires extracted with the platform's rules, each corner in its own scene.
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
report_worst_slack -max
report_tns
report_worst_slack -min
foreach corner {slow fast} {
    report_checks -path_delay max -scene $corner -group_path_count 5 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $results/final/${design}_setup_$corner.rpt
    report_checks -path_delay min -scene $corner -group_path_count 5 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $results/final/${design}_hold_$corner.rpt
}
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SRAM PINS
# Hold and setup into each SRAM and from its read data, at both corners, aged
# as the constraints give them and fresh, without the 6% aging in the late
# cell derate. These record the SRAM clock advance.
proc worst_slack_of {args} {
    set text [capture {report_checks {*}$args -format end -group_path_count 1}]
    if {![regexp -line {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $text -> slack]} {
        error "no path for report_checks $args"
    }
    return $slack
}

foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    set advance [expr {[mean_arrival [sram_read_clocks $cell] slow] -
        [clock_arrival [get_pins [get_full_name $cell]/A_CLK] slow]}]
    puts [format "sram clock %s: advance %.3f ns" [get_full_name $cell] $advance]
}
foreach {aging late_derate} {aged 1.110 fresh 1.050} {
    set_timing_derate -late -cell_delay $late_derate
    foreach corner {slow fast} {
        foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
            set name [get_full_name $cell]
            set inputs [get_pins -of_objects $cell -filter "direction == input"]
            set outputs [get_pins $name/A_DOUT*]
            puts [format "sram pins %s %s %s: hold in %s, setup in %s, hold out %s, setup out %s" \
                $name $corner $aging \
                [worst_slack_of -path_delay min -to $inputs -scene $corner] \
                [worst_slack_of -path_delay max -to $inputs -scene $corner] \
                [worst_slack_of -path_delay min -from $outputs -scene $corner] \
                [worst_slack_of -path_delay max -from $outputs -scene $corner]]
        }
    }
}
