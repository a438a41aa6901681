source [file join [file dirname [info script]] setup.tcl]
source $flow_root/scripts/scan_stitch.tcl
require_env {SDC_FILE}

read_libraries $srams
read_def $results/floorplan/${design}_pdn.def
read_constraints $::env(SDC_FILE)
set_layer_parasitics
set_routing_layers -signal [join $signal_layers -]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate*}

# CHECKS
check_macros $macro_orientation
check_supplies {VDD VSS}
check_constrained {*/SCD}

# GLOBAL PLACEMENT
set place_density 0.60
global_placement -skip_io -density $place_density
place_lane_pins
global_placement -timing_driven -density $place_density
report_utilization global

# SCAN STITCH
scan_stitch $scan_chains $max_chain_length $first_stage_pattern
check_constrained
write_def $results/place/${design}_stitched.def

# PORT BUFFERS
# The top takes the east outputs straight into its allocator and read logic,
# so each output's buffer is sized for the pin and its load and stands at
# the pin, with the register that drives it and any buffers between beside
# it. Where the placer left them they drove some 250 um of wire to the pin
# from a buf_1.
set output_buffer sg13g2_buf_4
estimate_parasitics -placement
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $output_buffer

set block [ord::get_db_block]
set edge_x [expr {[[$block getCoreArea] xMax] - [dbu 1.0]}]
set moved 0
foreach port [all_outputs] {
    set bterm [$block findBTerm [get_name $port]]
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set buffer [[[$bterm getNet] getFirstOutput] getInst]
    if {!$found || [[$buffer getMaster] getName] ne $output_buffer} {
        continue
    }
    set buffer_x [expr {$edge_x - [[$buffer getMaster] getWidth]}]
    $buffer setLocation $buffer_x $pin_y
    incr moved
    set x $buffer_x
    set cell $buffer
    while {1} {
        set net [[$cell findITerm A] getNet]
        if {$net eq "NULL" || [$net getITermCount] != 2 || [$net getFirstOutput] eq "NULL"} {
            break
        }
        set cell [[$net getFirstOutput] getInst]
        set master [$cell getMaster]
        set chained [regexp {^sg13g2_(buf|inv)_} [$master getName]]
        if {!$chained && ![$master isSequential]} {
            break
        }
        set x [expr {$x - [$master getWidth]}]
        $cell setLocation $x $pin_y
        if {!$chained} {
            break
        }
    }
}
puts "port buffers: $moved outputs on $output_buffer at their pins"

# REPAIR AND LEGALIZATION
repair_design
detailed_placement

# SPARE CELLS
# The clusters take free sites of the legal placement and stay fixed there,
# so that the clock tree can leave a leaf with room beside each flip-flop.
source $flow_root/flow/skua_lane/spares.tcl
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
