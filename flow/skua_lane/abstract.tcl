source [file join [file dirname [info script]] setup.tcl]
require_env {SDC_FILE}

read_libraries $srams
read_def $results/place/${design}_placed.def

# The timing view leaves out the driving cells, which the top's constraints
# give, because the model would count them into every arc.
rename set_driving_cell driving_cell_kept
proc set_driving_cell {args} {}
read_constraints $::env(SDC_FILE)
rename set_driving_cell ""
rename driving_cell_kept set_driving_cell
set_layer_parasitics
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $results/place/${design}.lef
write_timing_model -library_name ${design}_slow $results/place/${design}_slow.lib
