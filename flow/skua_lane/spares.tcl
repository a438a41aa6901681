source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/spares.tcl

read_libraries $srams
read_def $results/route/${design}_routed.def
make_routing_tracks

# CLUSTER POINTS
# A regular grid over the rows below the SRAM halo, and more beside the lane
# configuration and the counters. Eleven clusters keep the routed partition
# under its 52% utilization target.
set core [[ord::get_db_block] getCoreArea]
set x0 [microns [$core xMin]]
set width [microns [$core dx]]
set points {}
foreach y {80.0 220.0} {
    for {set column 0} {$column < 4} {incr column} {
        lappend points [list [expr {$x0 + ($column + 0.5) * $width / 4}] $y]
    }
}
lassign [cells_centroid u_lane_config.] cx cy
lappend points [list [expr {$cx - 30.0}] $cy] [list [expr {$cx + 30.0}] $cy]
lappend points [cells_centroid u_lane_counters.]

# PLACEMENT
# Every existing cell stays where it is. Spares take free sites, fill cells
# under them are removed, and the rest of the gap is filled again.
set free [row_free_intervals]
set spares {}
set number 0
foreach point $points {
    lappend spares {*}[place_spare_cluster [format spare_c%02d $number] $point free]
    incr number
}

set block [ord::get_db_block]
set removed [remove_fill_under $spares]
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose
lassign [spare_area] count area
puts [format "spares: %d clusters, %d cells, %.0f um2, %d fill cells removed" $number $count $area $removed]
report_utilization spares

set stream [open $results/spares/spare_nets.txt w]
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        puts $stream [$net getName]
    }
}
close $stream
write_def $results/spares/${design}_spares_placed.def
