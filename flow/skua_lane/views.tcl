source [file join [file dirname [info script]] setup.tcl]
require_env {SDC_FILE CORNER FLOW_HOME}

# One corner a session: with several loaded, every view would take the slow
# corner's clock to output, which hides hold misses at the top.
set corner $::env(CORNER)
read_corner_libraries $srams [list $corner]
read_def $results/final/${design}.def
set ::clock_tree_built 1

# The timing view leaves out the driving cells and the derates, which the
# top's constraints give again: the model would count the driving cell into
# every arc, and the derates twice.
foreach command {set_driving_cell set_timing_derate} {
    rename $command ${command}_kept
    proc $command {args} {}
}
read_constraints $::env(SDC_FILE)
foreach command {set_driving_cell set_timing_derate} {
    rename $command ""
    rename ${command}_kept $command
}
set_propagated_clock [all_clocks]
set_layer_parasitics
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# CLOCK TREE
report_clock_skew
report_clock_latency -clock clk_core
set worst 0.0
set clock_pins [get_pins -of_objects [get_cells -hierarchical *] -filter "is_clock && direction == input"]
foreach pin $clock_pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
}
puts [format "view %s: worst slew at %d clock pins %.3f ns" $corner [llength $clock_pins] $worst]

write_timing_model -library_name ${design}_$corner $results/final/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/final/${design}.lef
}
