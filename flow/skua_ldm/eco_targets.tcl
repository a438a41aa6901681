source [file join [file dirname [info script]] setup.tcl]
require_env {CORNER MODE TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF TARGETS}

# FLAT DESIGN
# The routed top with the partition's netlist linked into each instance, one
# corner and mode a session, on the sign-off extraction of both levels.
set corner $::env(CORNER)
set mode $::env(MODE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $views $corner] cells macros
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$macros.lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(LANE_NETLIST)
link_design -hier $design

read_spef $::env(TOP_SPEF)
foreach inst [get_cells -filter "ref_name == skua_lane" *] {
    read_spef -path [get_full_name $inst] $::env(LANE_SPEF)
}

set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]

# HOLD TARGETS
# Each endpoint of the top's own logic under the flat hold target, with its
# slack and its setup slack, which the delay must not use up.
set stream [open $::env(TARGETS) w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $eco_hold_target] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[string match u_lane* $name]} {
        continue
    }
    set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
    puts $stream [format "%s %s %s %.4f %.4f" $name $mode $corner [get_property $path slack] \
        [expr {$setup eq "" ? 1e3 : $setup}]]
    incr count
}
close $stream
puts "eco targets $mode $corner: $count top endpoints under $eco_hold_target ns of hold"
