source [file join [file dirname [info script]] setup.tcl]
require_env {SDC_FILE LAYOUT_HOOKS}
source $::env(LAYOUT_HOOKS)

read_top_libraries
read_def $results/route/${design}_global.def
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_layer_parasitics
set_routing_layers -signal [join $signal_layers -]
keep_net_layers [lmap net [clock_trunk_nets] {get_nets [$net getName]}] $trunk_layers
read_global_route_segments $results/route/${design}_global.segments

# DETAILED ROUTE
detailed_route -output_drc $results/route/${design}_route_drc.rpt -verbose 1
puts "check detailed route: [count_markers $results/route/${design}_route_drc.rpt] violations"
check_trunk_vias
check_antennas -report_file $results/route/${design}_antenna.rpt

write_def $results/route/${design}_routed.def
