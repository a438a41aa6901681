source [file join [file dirname [info script]] setup.tcl]
require_env {SDC_FILE}

read_libraries $srams
read_def $results/place/${design}_placed.def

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
set_layer_parasitics
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $results/place/${design}.lef
write_timing_model -library_name ${design}_slow $results/place/${design}_slow.lib
