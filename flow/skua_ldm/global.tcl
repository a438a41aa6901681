source [file join [file dirname [info script]] setup.tcl]
require_env {SDC_FILE LAYOUT_HOOKS}
source $::env(LAYOUT_HOOKS)

read_top_libraries
read_def $results/decap/${design}_decap.def
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_layer_parasitics
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells
hold_phase_delays
hold_spares

# TRUNK
# The rule is kept in the DEF, the layers are not.
set trunk_nets [clock_trunk_nets]
foreach net $trunk_nets {
    if {[$net getNonDefaultRule] eq "NULL"} {
        error "clock trunk: [$net getName] lost its non-default rule"
    }
}
keep_net_layers [lmap net $trunk_nets {get_nets [$net getName]}] $trunk_layers

# PARTITION ANTENNAS
# The partition's abstract has no antenna values, so a long top net into or
# out of it can break the rule in the GDS while check_antennas passes. A
# diode stands beside each of its inputs and beside each gate that it drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [microns [$diode_master getWidth]]
# The diodes stand one gcell away from the edge, where the gcells are half
# blocked by the partition and hold the turns of every pin's wire, and are
# spread over a few columns so that their pins take few Metal2 tracks in any
# one gcell.
set diode_offset 10.0
set diode_columns 5
set diode_column_pitch 4.0
set diodes 0
foreach inst [block_instances] {
    set box [$inst getBBox]
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$pin getSigType] in {POWER GROUND}} {
            continue
        }
        # The clock pin's tap buffer drives it straight on Metal5, so the
        # buffer's own diffusion guards the wire, and a diode midway would
        # make the trunk jog.
        if {[[$pin getMTerm] getName] eq $partition_clock_pin} {
            continue
        }
        set beside {}
        if {[$pin isInputSignal]} {
            lassign [$pin getAvgXY] found x y
            if {[microns $x] - [microns [$box xMin]] < [microns [$box xMax]] - [microns $x]} {
                set x [expr {[microns [$box xMin]] - $diode_offset - $diode_width - ($diodes % $diode_columns) * $diode_column_pitch}]
            } else {
                set x [expr {[microns [$box xMax]] + $diode_offset + ($diodes % $diode_columns) * $diode_column_pitch}]
            }
            lappend beside [list $x [microns $y]]
        } else {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [$load getInst] ne $inst} {
                    set location [[$load getInst] getLocation]
                    lappend beside [list [microns [lindex $location 0]] [microns [lindex $location 1]]]
                }
            }
        }
        foreach place $beside {
            set diode [odb::dbInst_create [ord::get_db_block] $diode_master partition_diode_$diodes]
            $diode setLocation [dbu [lindex $place 0]] [dbu [lindex $place 1]]
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            incr diodes
        }
    }
}
puts "partition antennas: $diodes diodes"
detailed_placement
connect_supplies
check_placement -verbose

# GLOBAL ROUTE
# The router writes a congestion report only where it overflows, so old
# reports are removed.
file delete $results/route/${design}_congestion.rpt $results/route/${design}_congestion_repaired.rpt \
    $results/route/${design}_congestion_final.rpt
# The vertical layers carry the runs north and south beside the partitions'
# east edges, where the global route lacked one track in one gcell with the
# core at 52%. The detailed router has closed every run without a marker, so
# Metal2 and Metal4 keep all their tracks for the global route; with 5% held
# back, the 2.0 top left one or two gcell edges over by a track there.
set_global_routing_layer_adjustment Metal2 0.00
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal4 0.00
set_global_routing_layer_adjustment Metal5 0.10

# The gaps between the rows and the partitions' sides hold no cell pins, so
# Metal2 keeps all its tracks there. The wires that run along a partition's
# side past a channel have no other room.
set die [[ord::get_db_block] getDieArea]
foreach inst [block_instances] {
    set box [$inst getBBox]
    foreach {left right} [list [expr {[microns [$box xMin]] - $partition_row_gap_sites * 0.48}] [microns [$box xMin]] \
        [microns [$box xMax]] [expr {[microns [$box xMax]] + $partition_row_gap_sites * 0.48}]] {
        set_global_routing_region_adjustment [list $left [microns [$box yMin]] $right [microns [$box yMax]]] \
            -layer Metal2 -adjustment 0
    }
}
global_route -congestion_iterations 100 -congestion_report_file $results/route/${design}_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Scan enable is left free, as at the clock tree.
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Hold cells are weak and can end up driving a long wire, so limits are
# repaired once more behind them.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
detailed_placement

# The repairs move and add cells where the first route is fullest, so the
# design is routed again in full rather than incrementally. That route goes
# by congestion alone: kept straight by their slack, the critical nets left
# one gcell edge beside the partitions over by one track, and every path
# has been repaired on the first route.
global_route -critical_nets_percentage 0 -congestion_iterations 100 -congestion_report_file $results/route/${design}_congestion_repaired.rpt
check_overflow $results/route/${design}_congestion_repaired.rpt

# Routes that go round the congestion are longer than the repair saw, so
# slew and load are repaired once more on them.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/route/${design}_congestion_final.rpt
check_overflow $results/route/${design}_congestion_final.rpt

# ANTENNAS
# Diodes only: a metal bridge on a clock trunk net is drawn at the default
# width and breaks the trunk rule.
repair_antennas sg13g2_antennanp -ratio_margin 30 -diode_only
connect_supplies
check_placement -verbose

# TIMING
# The stage is judged here, on the global routes' estimate. Its slow
# corner's estimate is written for flat timing with the partition.
set_case_analysis 0 [get_ports $scan_enable]
estimate_parasitics -global_routing -spef_file $results/route/${design}_global.spef
report_clock_balance
report_worst_slack -max
report_worst_slack -min
report_tns
report_utilization global
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 3 > $results/route/${design}_global_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -digits 3 > $results/route/${design}_global_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_def $results/route/${design}_global.def
write_verilog $results/route/${design}_global.v
write_global_route_segments $results/route/${design}_global.segments

