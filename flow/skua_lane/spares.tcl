# SPARE CLUSTER POINTS
# A regular grid over the rows below the SRAM halo, and more beside the lane
# configuration and the counters, as in the spare plan of release 1.3.
proc spare_points {} {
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
    return $points
}
