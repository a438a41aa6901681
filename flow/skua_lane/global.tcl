source [file join [file dirname [info script]] setup.tcl]
require_env {SDC_FILE}

read_corner_libraries $srams {slow fast}
read_def $results/decap/${design}_decap.def
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_layer_parasitics
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_*}
hold_spares

# LAYERS
# Signals on Metal2 to Metal5, Metal1 holds the rails and the cells' pins.
# The clock trunk keeps to Metal4 and Metal5 under its wide rule.
set_routing_layers -signal [join $signal_layers -]
set trunk 0
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        set_net_routing -layers Metal4-Metal5 [get_nets [$net getName]]
        incr trunk
    }
}
if {$trunk == 0} {
    error "no clock trunk net carries the rule clock_trunk"
}
puts "clock trunk: $trunk nets on Metal4 and Metal5"

# GLOBAL ROUTE
# Crowding Metal2 slows detailed routing most, so it keeps the least of its
# capacity for the global route.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $results/route/${design}_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Scan enable is left free, so that the shift paths keep their hold.
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
connect_supplies
global_route -end_incremental -congestion_report_file $results/route/${design}_congestion_repair.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 30
connect_supplies
check_placement -verbose
report_utilization global

# TIMING
# The stage is judged here, on the global routes' estimate. Its slow
# corner's estimate is written for flat timing with the top.
set_case_analysis 0 [get_ports $scan_enable]
estimate_parasitics -global_routing -spef_file $results/route/${design}_global.spef
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 3 > $results/route/${design}_global_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_def $results/route/${design}_global.def
write_verilog $results/route/${design}_global.v
write_global_route_segments $results/route/${design}_global.segments

