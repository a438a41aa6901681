source [file join [file dirname [info script]] setup.tcl]
require_env {SDC_FILE LAYOUT_HOOKS}
source $::env(LAYOUT_HOOKS)

read_top_libraries
read_def $results/place/${design}_placed.def
read_constraints $::env(SDC_FILE)
set_layer_parasitics
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells

# CLOCK TREES
# The tree takes each partition's insertion delay from its timing view and
# balances the top's own registers against it. Non-default rules are given
# by hand below, to the trunk alone.
estimate_parasitics -placement
set_cts_config -sink_clustering_size $clock_leaf_fanout
clock_tree_synthesis -apply_ndr none
report_cts -out_file $results/cts/${design}_cts.rpt

# TRUNK
# Every net from the clock port to a partition's clock pin gets double width
# and spacing on Metal4 and Metal5.
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set trunk_nets [clock_trunk_nets]
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
keep_net_layers [lmap net $trunk_nets {get_nets [$net getName]}] $trunk_layers
puts "clock trunk: [llength $trunk_nets] nets on $trunk_layers with rule clock_trunk"

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_balance

# REPAIR
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Hold cells are weak and can end up driving a long wire, so limits are
# repaired once more behind them.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
detailed_placement
connect_supplies
check_placement -verbose
check_supplies {VDD VSS}
report_utilization cts

# TIMING
estimate_parasitics -placement
report_clock_balance
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 3 > $results/cts/${design}_worst_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -digits 3 > $results/cts/${design}_worst_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_def $results/cts/${design}_cts.def
write_verilog $results/cts/${design}_cts.v
