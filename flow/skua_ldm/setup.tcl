set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source $flow_root/flow/lib/common.tcl
source $flow_root/flow/lib/checks.tcl

set design skua_ldm
set results build/skua_ldm

# The partition as placed, by its abstract and its slow timing view.
set partition skua_lane
set partition_views [list [list build/skua_lane/place/skua_lane.lef build/skua_lane/place/skua_lane_slow.lib]]

# FLOORPLAN
# Widths in sites of 0.48 um, heights in rows of 3.78 um.
set core_margin_x 10.08                 ;# 21 sites
set core_margin_y 11.34                 ;# three rows
set west_strip_sites 105                ;# 50.40 um
set partition_sites 6619                ;# 3,177.12 um
set east_column_sites 938               ;# 450.24 um
set partition_rows 151                  ;# 570.78 um
set channel_rows 8                      ;# 30.24 um
set partition_pattern {u_lane(\d)}      ;# lane 0 at the north

# SUPPLIES
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

# PINS
# Lane and phase inputs enter on the west edge, where the ADC abuts, and all
# else on the east edge. The sample clock comes in on the east side too, next
# to the partitions' clock pins and the top's own registers.
set pin_layers {Metal3 Metal5}
set west_pins {adc_* phase_*}

proc place_top_pins {} {
    global west_pins pin_layers
    set west_ports {}
    foreach pattern $west_pins {
        foreach port [get_ports $pattern] {
            lappend west_ports [get_name $port]
        }
    }
    set east_ports {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_name $port]
        if {$name ni $west_ports} {
            lappend east_ports $name
        }
    }
    set_io_pin_constraint -pin_names $west_ports -region left:*
    set_io_pin_constraint -pin_names $east_ports -region right:*
    place_pins -hor_layers $pin_layers -ver_layers {Metal2 Metal4} -exclude top:* -exclude bottom:*
}

# ROUTING
set signal_layers {Metal2 Metal5}

# SCAN
# Chains 0 to 31 pass through the partitions. The top's own chains: 32 to 37
# on clk_core, 38 and 39 on clk_link.
set scan_enable scan_en
set max_chain_length 1000
set first_stage_pattern {*first_stage*}
set scan_chains {}
for {set chain 32} {$chain < 40} {incr chain} {
    lappend scan_chains [list $chain [expr {$chain < 38 ? "clk_core" : "clk_link"}]]
}
