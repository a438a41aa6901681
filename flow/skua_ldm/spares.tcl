source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/spares.tcl

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $lane_views/$partition.lef
read_def $results/eco/${design}_eco.def
make_routing_tracks

# CLUSTER POINTS
# A regular grid over the east column and the west strip, and more beside
# the configuration decoder and top registers, the drain engine and framer,
# and the per-lane registers at each partition's east edge.
set block [ord::get_db_block]
set core [$block getCoreArea]
set column_x0 [expr {[microns [$core xMax]] - $east_column_sites * 0.48}]
set column_width [expr {$east_column_sites * 0.48}]
set y0 [microns [$core yMin]]
set height [microns [$core dy]]
set points {}
for {set row 0} {$row < 16} {incr row} {
    set y [expr {$y0 + ($row + 0.5) * $height / 16}]
    for {set column 0} {$column < 3} {incr column} {
        lappend points [list [expr {$column_x0 + ($column + 0.5) * $column_width / 3}] $y]
    }
}
for {set row 0} {$row < 4} {incr row} {
    lappend points [list [expr {[microns [$core xMin]] + $west_strip_sites * 0.24}] \
        [expr {$y0 + ($row + 0.5) * $height / 4}]]
}
foreach group {{u_core_regs. u_config_decoder.} {u_drain_engine. u_readout_framer.}} {
    lassign [cells_centroid $group] cx cy
    foreach {dx dy} {-25 -25 25 -25 -25 25 25 25} {
        lappend points [list [expr {$cx + $dx}] [expr {$cy + $dy}]]
    }
}
foreach inst [lsort [lmap inst [block_instances] {$inst getName}]] {
    set box [[$block findInst $inst] getBBox]
    set edge [expr {[microns [$box xMax]] + 60.0}]
    set middle [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    lappend points [list $edge [expr {$middle - 120.0}]] [list $edge [expr {$middle + 120.0}]]
}

# Cluster 18's ties met in the one Metal3 gap that the held wiring leaves at
# (3141, 974), so its point moves a few rows south.
lset points 18 1 [expr {[lindex $points 18 1] - 15.0}]

# PLACEMENT
# Every existing cell stays where it is. The final stage fills the rows.
set free [row_free_intervals]
set spares {}
set number 0
foreach point $points {
    lappend spares {*}[place_spare_cluster [format spare_c%02d $number] $point free]
    incr number
}
connect_supplies
check_placement -verbose
lassign [spare_area] count area
puts [format "spares: %d clusters, %d cells, %.0f um2" $number $count $area]
report_utilization spares

set stream [open $results/spares/spare_nets.txt w]
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        puts $stream [$net getName]
    }
}
close $stream
write_def $results/spares/${design}_spares_placed.def
