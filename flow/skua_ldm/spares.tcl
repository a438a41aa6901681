# SPARE CLUSTER POINTS
# A regular grid over the east column and the west strip, and more beside
# the configuration decoder and top registers, the drain engine and framer,
# and the per-lane registers at each partition's east edge, as in the spare
# plan of release 1.3.
proc spare_points {} {
    global east_column_sites west_strip_sites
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
    return $points
}
