source [file join [file dirname [info script]] setup.tcl]
require_env {SDC_FILE LAYOUT_HOOKS}
source $::env(LAYOUT_HOOKS)

read_top_libraries
read_def $results/place/${design}_placed.def
read_constraints $::env(SDC_FILE)
set_layer_parasitics
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells
hold_phase_delays

# CLOCK TREES
# The tree takes each partition's insertion delay from its timing view and
# balances the top's own registers against it. Non-default rules are given
# by hand below, to the trunk alone.
set spare_reach 200.0                   ;# um from a spare flip-flop to a leaf with room
set lent [lend_spare_clocks $clock_ports $spare_reach]
estimate_parasitics -placement
set_cts_config -sink_clustering_size $clock_leaf_fanout
clock_tree_synthesis -apply_ndr none -no_inverters
report_cts -out_file $results/cts/${design}_cts.rpt

# CLOCK ROOTS
# The tree's root buffer is moved from the sinks' centre to the clock pin, so
# that the port net is a short stub that the trunk rule covers from the pin on.
# Every sink is behind it, so the balance is kept. Where the tree starts with
# several buffers, one is added at the pin in front of them. The root is made
# the largest buffer here, before routing, because a root resized after the
# route has its trunk routed again round finished wires.
foreach clock $clock_ports {
    set port [[ord::get_db_block] findBTerm $clock]
    set loads [[$port getNet] getITerms]
    if {[llength $loads] > 1} {
        insert_buffer -net $clock -buffer_cell $clock_root_cell -buffer_name ${clock}_root -net_name ${clock}_root
        set loads [[$port getNet] getITerms]
    }
    set root [[lindex $loads 0] getInst]
    if {[[$root getMaster] getName] ne $clock_root_cell} {
        replace_cell [$root getName] $clock_root_cell
    }
    lassign [$port getFirstPinLocation] found x y
    set master [$root getMaster]
    set x [expr {[[[ord::get_db_block] getCoreArea] xMax] - [$master getWidth]}]
    $root setLocation $x [expr {$y - [$master getHeight] / 2}]
    $root setPlacementStatus PLACED
    puts [format "clock root: %s at %.2f %.2f beside the %s pin" [$root getName] [microns $x] [microns $y] $clock]
}

# PARTITION TAPS
# The buffers that drive the partitions' clock pins stand out in the column,
# so that the trunk runs north and south away from the partitions' east edges,
# where every partition pin's wire turns, and reaches each pin straight across.
# Where the tree builder gave two partitions one driver, as it did on a
# partition view with a late clock, each gets a buffer of the driver's kind
# of its own under it, so that every pin is still reached straight across.
proc partition_driver {inst} {
    global partition_clock_pin
    foreach load [[[$inst findITerm $partition_clock_pin] getNet] getITerms] {
        if {[$load isOutputSignal]} {
            return [$load getInst]
        }
    }
    error "partition tap: [$inst getName]/$partition_clock_pin has no driver"
}

set tapped [dict create]
foreach inst [block_instances] {
    dict lappend tapped [[partition_driver $inst] getName] $inst
}
dict for {driver insts} $tapped {
    if {[llength $insts] < 2} {
        continue
    }
    set master [[[[ord::get_db_block] findInst $driver] getMaster] getName]
    foreach inst $insts {
        insert_buffer -load_pins [get_pins [$inst getName]/$partition_clock_pin] -buffer_cell $master \
            -buffer_name partition_tap -net_name partition_tap
    }
    puts "partition tap: $driver drove [llength $insts] partitions, each now has a $master of its own"
}
foreach inst [block_instances] {
    set pin [$inst findITerm $partition_clock_pin]
    set driver [partition_driver $inst]
    lassign [$pin getAvgXY] found x y
    set master [$driver getMaster]
    set x [expr {[[$inst getBBox] xMax] + [dbu $partition_tap_offset]}]
    $driver setLocation $x [expr {$y - [$master getHeight] / 2}]
    $driver setPlacementStatus PLACED
    puts [format "partition tap: %s at %.2f %.2f for %s" [$driver getName] [microns $x] [microns $y] [$inst getName]]
}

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

return_spare_clocks $lent $clock_leaf_fanout $spare_reach
hold_spares

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_balance

# REPAIR
# Scan enable is left free while repairing, so that its own tree and the
# shift paths are repaired too.
unset_case_analysis [get_ports $scan_enable]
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
set_case_analysis 0 [get_ports $scan_enable]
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
