set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source $flow_root/flow/lib/common.tcl
source $flow_root/flow/lib/checks.tcl
source $flow_root/flow/lib/spares.tcl

set design skua_lane
set results build/skua_lane
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}

# FLOORPLAN
set core_margin_x 4.80                  ;# ten sites
set core_margin_y 3.78                  ;# one row
set core_sites 6250                     ;# 3000.00 um
set core_rows 149                       ;# 563.22 um
set macro_halo 40.0
set east_strip 48.0                     ;# um of rows between the last halo and the east edge
set macro_orientation R0                ;# pins on the south edge

# Banks run west to east in number, and each holds its sums then its counts.
set bank_pattern {u_bank(\d)}
set bank_srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}

# SUPPLIES
# The SRAMs' array and periphery supplies both go to VDD.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# PINS
# The lane and phase inputs enter on the west edge, all else along the whole
# east edge, with the clock in the middle. The pins beside the SRAM row reach
# the logic through the halo east of the last SRAM. Kept below the row, the
# pins' wires crowded the top's gcells along the edge by one track.
set pin_layers {Metal3 Metal5}
set west_pins {adc_* phase_*}
set clock_pin clk_core
set clock_pin_layer Metal5
# The placer draws the east pins to the logic under the SRAM row, and at
# two tracks apart they packed 17 pins into a gcell of the top beside
# u_lane1's south-east corner, one track short. Five tracks spread them.
set pin_spacing_tracks 5

proc place_lane_pins {} {
    global west_pins clock_pin clock_pin_layer pin_layers pin_spacing_tracks
    set block [ord::get_db_block]
    set die [$block getDieArea]

    set west_ports {}
    foreach pattern $west_pins {
        foreach port [get_ports $pattern] {
            lappend west_ports [get_name $port]
        }
    }
    set east_ports {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_name $port]
        if {$name ni $west_ports && $name ne $clock_pin} {
            lappend east_ports $name
        }
    }

    place_pin -pin_name $clock_pin -layer $clock_pin_layer -pin_size {0.40 0.40} \
        -location [list [microns [$die xMax]] [expr {[microns [$die yMax]] / 2}]] \
        -force_to_die_boundary
    set_io_pin_constraint -pin_names $west_ports -region left:*
    set_io_pin_constraint -pin_names $east_ports -region right:*
    place_pins -hor_layers $pin_layers -ver_layers {Metal2 Metal4} -exclude top:* -exclude bottom:* \
        -min_distance $pin_spacing_tracks -min_distance_in_tracks
}

# ROUTING
set signal_layers {Metal2 Metal5}

# REPAIR
# Setup repair aims past the release's target of 0.20 ns, since without a
# margin it stops at zero and gives the rest away to area. Hold keeps 0.1 ns.
set setup_margin 0.30
set hold_margin 0.10

# SCAN
set scan_enable scan_en
set max_chain_length 1000
set first_stage_pattern {*first_stage*}
set scan_chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend scan_chains [list $chain clk_core]
}
