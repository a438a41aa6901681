source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/decap.tcl

read_libraries $srams
read_def $results/cts/${design}_cts.def

# AMOUNT
# The partition switches 136 pC a cycle (18.79 mW over 115 MHz at 1.20 V),
# which decap holds to a droop of 10% of the supply with 1,135 pF.
set decap_target 1135.0                 ;# pF

# FIRST PLACES
# The rows under the SRAM row and its halo, and the clock tree's root buffer
# beside the clock pin.
set boxes {}
foreach inst [block_instances] {
    set box [$inst getBBox]
    lappend boxes [list [microns [$box xMin]] [expr {[microns [$box yMin]] - $macro_halo}] \
        [microns [$box xMax]] [microns [$box yMax]]]
}
set block [ord::get_db_block]
foreach load [[[$block findBTerm $clock_pin] getNet] getITerms] {
    set box [[$load getInst] getBBox]
    lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

insert_decap_near $decap_target $boxes
connect_supplies
check_placement -verbose
check_supplies {VDD VSS}
report_utilization decap
check_decap_share $design

write_def $results/decap/${design}_decap.def
