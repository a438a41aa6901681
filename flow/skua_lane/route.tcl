source [file join [file dirname [info script]] setup.tcl]
require_env {SDC_FILE}

read_corner_libraries $srams {slow fast}
read_def $results/route/${design}_global.def
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_layer_parasitics
set_routing_layers -signal [join $signal_layers -]
read_global_route_segments $results/route/${design}_global.segments

# TRUNK LAYERS
# The layer range that the global route stage gave the trunk does not
# travel in the DEF, so it is set again. Without it the router took the
# trunk's pin approaches on Metal2 and Metal3 up to 42 um from the pins.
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

# DETAILED ROUTE
detailed_route -output_drc $results/route/${design}_route_drc.rpt \
    -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

# FILL
# Plain fill cells only. Decap cells added to routed rows break the kit's
# Metal1 spacing rule (M1.b), so they go in before the global route.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose
report_utilization routed

# TIMING
set_case_analysis 0 [get_ports $scan_enable]
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

write_def $results/route/${design}_routed.def
