source [file join [file dirname [info script]] setup.tcl]
require_env {SDC_FILE CORNER VIEW_DEF VIEW_DIR}

# One corner a session: with several loaded, every view would take the slow
# corner's clock to output, which hides hold misses at the top.
set corner $::env(CORNER)
read_corner_libraries $srams [list $corner]
read_def $::env(VIEW_DEF)
set ::clock_tree_built 1

# The timing view leaves out the driving cells, which the model would count
# into every arc. The derates stay: the setup and hold checks at the inputs
# hold the partition's own clock and data paths, which the top does not derate
# again.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_constraints $::env(SDC_FILE)
rename set_driving_cell ""
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]

# PARASITICS
# The sign-off extraction of the final layout. The layout tool's own
# extraction read the clock tree's delay 10% short at the fast corner (0.676
# against 0.749 ns mean arrival), which put the top's registers early. The
# early views, which the top is placed on before the partition is routed,
# take the placement estimate of the clock tree stage instead (no SPEF_FILE).
# The estimate needs the signal layers: without them the slow view's mean
# arrival read 2.424 ns, where the clock stage had its registers at 1.8 ns.
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
} else {
    set_layer_parasitics
    set_routing_layers -signal [join $signal_layers -]
    estimate_parasitics -placement
}

# CLOCK TREE
report_clock_skew
report_clock_latency -clock clk_core
set worst 0.0
set clock_pins [get_pins -of_objects [get_cells -hierarchical *] -filter "is_clock && direction == input"]
foreach pin $clock_pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
}
puts [format "view %s: worst slew at %d clock pins %.3f ns" $corner [llength $clock_pins] $worst]

write_timing_model -library_name ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib

# INSERTION DELAY
# The registers' mean arrival, midway between early and late as the port
# budgets count it, for the top's clock balance report.
set mean [mean_clock_arrival clk_core]
set stream [open $::env(VIEW_DIR)/${design}_$corner.clock w]
puts $stream [format "clk_core %.4f" $mean]
close $stream
puts [format "view %s: mean clock arrival at the registers %.3f ns with derates" $corner $mean]
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/${design}.lef
}
