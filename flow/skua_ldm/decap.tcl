source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/decap.tcl

read_libraries {} $partition_views
read_def $results/cts/${design}_cts.def

# AMOUNT
# The top's own cells switch 119 pC a cycle (16.42 mW over 115 MHz at
# 1.20 V), which decap holds to a droop of 10% of the supply with 992 pF.
set decap_target 992.0                  ;# pF

# FIRST PLACES
# The clock trees' root buffers beside their pins, and the eight bank queues.
set block [ord::get_db_block]
set boxes {}
foreach clock $clock_ports {
    foreach load [[[$block findBTerm $clock] getNet] getITerms] {
        set box [[$load getInst] getBBox]
        lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
set queues {}
foreach inst [$block getInsts] {
    if {[regexp {^u_xbar_alloc\.gen_bank\\?\[(\d+)\\?\]\.} [$inst getName] -> bank]} {
        set box [$inst getBBox]
        set x0 [microns [$box xMin]]; set y0 [microns [$box yMin]]
        set x1 [microns [$box xMax]]; set y1 [microns [$box yMax]]
        if {[dict exists $queues $bank]} {
            lassign [dict get $queues $bank] a0 b0 a1 b1
            set x0 [expr {min($x0, $a0)}]; set y0 [expr {min($y0, $b0)}]
            set x1 [expr {max($x1, $a1)}]; set y1 [expr {max($y1, $b1)}]
        }
        dict set queues $bank [list $x0 $y0 $x1 $y1]
    }
}
if {[dict size $queues] != 8} {
    error "decap: expected eight bank queues, found [dict size $queues]"
}
lappend boxes {*}[dict values $queues]

# KEEP-OUTS
# None beside the partitions' sides, within the band that placement keeps
# sparse: every partition pin's wire turns there, and the antenna diodes and
# the repairs of the global route need its sites. With decap in it, the
# repaired route left one gcell edge over by a track beside u_lane1.
set keepouts {}
foreach inst [block_instances] {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[microns [$box xMin]] - $edge_strip_width}] [microns [$box yMin]] \
        [expr {[microns [$box xMax]] + $edge_strip_width}] [microns [$box yMax]]]
}

insert_decap_near $decap_target $boxes $keepouts
connect_supplies
check_placement -verbose
check_supplies {VDD VSS}
report_utilization decap
check_decap_share $design

write_def $results/decap/${design}_decap.def
