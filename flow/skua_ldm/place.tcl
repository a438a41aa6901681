source [file join [file dirname [info script]] setup.tcl]
source $flow_root/scripts/scan_stitch.tcl
require_env {SDC_FILE}

read_libraries {} $partition_views
read_def $results/floorplan/${design}_pdn.def
read_constraints $::env(SDC_FILE)
set_layer_parasitics
set_routing_layers -signal [join $signal_layers -]
set_dont_use [concat $dont_use_cells sg13g2_dlygate*]

# CHECKS
check_macros R0
check_supplies {VDD VSS}
# The functional constraints cut the chain outputs by a false path. The first
# stages that sample rst_core_n and rst_link_n in clk_link are bounded by the
# resets' set_max_delay alone, which check_setup does not count.
set constrained_apart {scan_out* *u_core_pin_sync.first_stage*/D *u_link_reset_sync.first_stage*/D}
check_constrained [concat {*/SCD} $constrained_apart]

# GLOBAL PLACEMENT
# The west strip is blocked while the cells are spread, so the top's logic
# stays in the east column beside the partitions' east edges, and freed again
# for the port buffers of the lane and phase inputs. Legalization treats any
# blockage as full and would push those buffers across a partition.
set core [[ord::get_db_block] getCoreArea]
set strip [create_blockage -region [list [microns [$core xMin]] [microns [$core yMin]] \
    [expr {[microns [$core xMin]] + $west_strip_sites * 0.48}] [microns [$core yMax]]]]

# The column beside the partitions' east edges carries every partition pin's
# wire north or south, and the clock trunk along them. Cells there are kept
# sparse while they are spread, so that the vertical tracks are not taken by
# cell pins (one gcell edge overflowed there with the core at 52%).
set edge_strips {}
foreach inst [block_instances] {
    set box [$inst getBBox]
    lappend edge_strips [create_blockage -max_density $edge_strip_density \
        -region [list [microns [$box xMax]] [microns [$box yMin]] \
            [expr {[microns [$box xMax]] + $edge_strip_width}] [microns [$box yMax]]]]
}
set place_density 0.65
global_placement -skip_io -density $place_density
global_placement -timing_driven -density $place_density
odb::dbBlockage_destroy $strip
foreach blockage $edge_strips {
    odb::dbBlockage_destroy $blockage
}
report_utilization global

# SCAN STITCH
scan_stitch $scan_chains $max_chain_length $first_stage_pattern
check_constrained $constrained_apart
write_def $results/place/${design}_stitched.def

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
buffer_ports

# PHASE WORD HOLD
# Each bit of the phase inputs passes a delay cell between its port buffer
# and its fan-out to the four partitions. Hold into the partitions rests on
# the balance of the two levels' trees, which neither the hold repair nor
# the hold ECO can change, so the margin is built here. Setup has about
# 1.7 ns to spare on these paths.
foreach port [get_ports phase_*] {
    set port_pins [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {[llength $port_pins] != 1} {
        error "phase delay: [get_name $port] drives [llength $port_pins] pins, not one port buffer"
    }
    set port_buffer [get_cells -of_objects $port_pins]
    set fanout_net [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == output"]]
    insert_buffer -net [get_name $fanout_net] -buffer_cell $phase_delay_cell \
        -buffer_name phase_delay -net_name phase_delay
}
set phase_delays [get_cells phase_delay*]
set_dont_touch $phase_delays
puts "phase delay: [llength $phase_delays] cells $phase_delay_cell"
repair_design
detailed_placement

# SPARE CELLS
# The clusters take free sites of the legal placement and stay fixed there,
# so that the clock tree can leave a leaf with room beside each flip-flop.
source $flow_root/flow/skua_ldm/spares.tcl
place_spares [spare_points]
connect_supplies
check_placement -verbose
check_supplies {VDD VSS}
report_utilization placed

# TIMING
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 3 > $results/place/${design}_worst_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_def $results/place/${design}_placed.def
write_verilog $results/place/${design}_placed.v
