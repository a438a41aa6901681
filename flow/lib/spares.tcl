# SPARE CELLS
# A cluster's kinds and counts. The flip-flops are the scan flops with
# asynchronous reset that synthesis uses. Every input is tied low through the
# cluster's own tie cells, at most eight inputs to each, and every output is
# left open. A flip-flop's clock and reset are tied low too, so that it holds
# 0 and loads no clock tree until an ECO joins it to a leaf.
set spare_mix {
    sg13g2_sdfrbpq_1     2
    sg13g2_mux2_1        2
    sg13g2_nand2_1       2
    sg13g2_nor2_1        2
    sg13g2_and2_1        1
    sg13g2_or2_1         1
    sg13g2_xor2_1        1
    sg13g2_inv_1         2
    sg13g2_buf_2         2
    sg13g2_buf_8         1
    sg13g2_dlygate4sd3_1 2
}
set spare_tie_cell sg13g2_tielo
set spare_tie_pin L_LO
set spare_tie_fanout 8
set spare_row_reach 20                  ;# rows searched above and below a point
set spare_x_reach 150.0                 ;# um searched east and west of a point
set spare_wire_keepout 0.24             ;# um beside a held wire
set spare_held_layers {Metal1 Metal2}
set spare_pin_layers {Metal2}

proc spare_kind {master} {
    regsub {^sg13g2_} $master {} kind
    return $kind
}

proc input_terms {master} {
    set found {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            lappend found [$mterm getName]
        }
    }
    return $found
}

# FREE SITES
# For each row, the site intervals that no cell, macro halo or held Metal1
# wire covers, and the spans that held Metal2 wires take over the row. A
# held Metal2 wire over a pin shuts it in, since the new wiring may not move
# it, so a cell goes only where its pins' columns are clear of Metal2. Fill cells count as free, since the caller has removed those
# that a cluster needs.
proc row_free_intervals {} {
    global spare_wire_keepout spare_held_layers spare_pin_layers
    set block [ord::get_db_block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set keepout [dbu $spare_wire_keepout]

    set taken {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match {sg13g2_fill_*} [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        if {[$master isBlock]} {
            set halo [$inst getHalo]
            if {$halo ne "NULL"} {
                set x0 [expr {$x0 - [$halo xMin]}]; set y0 [expr {$y0 - [$halo yMin]}]
                set x1 [expr {$x1 + [$halo xMax]}]; set y1 [expr {$y1 + [$halo yMax]}]
            }
        }
        lappend taken [list $x0 $y0 $x1 $y1]
    }

    # held wires on Metal1 and Metal2, and vias' ends there
    set over {}
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] vx vy
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $spare_held_layers} {
                        set rect [list [expr {$vx + [$box xMin] - $keepout}] [expr {$vy + [$box yMin]}] \
                            [expr {$vx + [$box xMax] + $keepout}] [expr {$vy + [$box yMax]}]]
                        if {[[$box getTechLayer] getName] in $spare_pin_layers} {
                            lappend over $rect
                        } else {
                            lappend taken $rect
                        }
                    }
                }
            } elseif {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] in $spare_held_layers} {
                set rect [list [expr {[$shape xMin] - $keepout}] [$shape yMin] \
                    [expr {[$shape xMax] + $keepout}] [$shape yMax]]
                if {[[$shape getTechLayer] getName] in $spare_pin_layers} {
                    lappend over $rect
                } else {
                    lappend taken $rect
                }
            }
        }
    }

    # rectangles by the rows that they cross
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set base [[$block getCoreArea] yMin]
    set by_row [dict create]
    foreach rect $taken {
        lassign $rect x0 y0 x1 y1
        set first [expr {int(floor(double($y0 - $base) / $row_height))}]
        set last [expr {int(ceil(double($y1 - $base) / $row_height)) - 1}]
        for {set level $first} {$level <= $last} {incr level} {
            dict lappend by_row $level $rect
        }
    }
    set over_row [dict create]
    foreach rect $over {
        lassign $rect x0 y0 x1 y1
        set first [expr {int(floor(double($y0 - $base) / $row_height))}]
        set last [expr {int(ceil(double($y1 - $base) / $row_height)) - 1}]
        for {set level $first} {$level <= $last} {incr level} {
            dict lappend over_row $level [list $x0 $x1 $y0 $y1]
        }
    }

    set free {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set ry0 [$box yMin]; set ry1 [$box yMax]; set rx0 [$box xMin]
        set count [$row getSiteCount]
        set used [lrepeat $count 0]
        set level [expr {int(round(double($ry0 - $base) / $row_height))}]
        set crossing [expr {[dict exists $by_row $level] ? [dict get $by_row $level] : {}}]
        foreach rect $crossing {
            lassign $rect x0 y0 x1 y1
            if {$y1 <= $ry0 || $y0 >= $ry1} {
                continue
            }
            set first [expr {max(0, int(floor(double($x0 - $rx0) / $site_width)))}]
            set last [expr {min($count - 1, int(ceil(double($x1 - $rx0) / $site_width)) - 1)}]
            for {set site $first} {$site <= $last} {incr site} {
                lset used $site 1
            }
        }
        set intervals {}
        set start -1
        for {set site 0} {$site <= $count} {incr site} {
            set busy [expr {$site == $count || [lindex $used $site]}]
            if {!$busy && $start < 0} {
                set start $site
            } elseif {$busy && $start >= 0} {
                lappend intervals [list $start $site]
                set start -1
            }
        }
        set spans [expr {[dict exists $over_row $level] ? [lsort -integer -index 0 [dict get $over_row $level]] : {}}]
        lappend free [list $row $intervals $spans]
    }
    return $free
}

# CLUSTERS
# Each cell goes to the free place nearest the cluster's point whose pin
# columns no held Metal2 wire crosses. A free interval is split as cells
# take it, so later cells pack beside them.
proc pin_columns {master} {
    set columns {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "Metal1"} {
                    lappend columns [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$mterm getName]]
                }
            }
        }
    }
    return $columns
}

# Every pin of a cell at X in a row keeps a place for a via: a Metal2 track
# or its own centre over which no held Metal2 shape passes within the pin's
# height (FS rows are flipped).
proc pins_clear {columns x spans row} {
    set ry [[$row getBBox] yMin]
    set height [[$row getBBox] dy]
    set flipped [expr {[$row getOrient] eq "MX"}]
    set pitch 480
    set pad 150                         ;# half a via's Metal2 landing
    set pins [dict create]
    foreach column $columns {
        lassign $column px0 px1 py0 py1 name
        dict lappend pins $name $column
    }
    dict for {name boxes} $pins {
        set open 0
        foreach column $boxes {
            lassign $column px0 px1 py0 py1
            set a [expr {$x + $px0}]
            set b [expr {$x + $px1}]
            if {$flipped} {
                set c [expr {$ry + $height - $py1}]
                set d [expr {$ry + $height - $py0}]
            } else {
                set c [expr {$ry + $py0}]
                set d [expr {$ry + $py1}]
            }
            set places [list [expr {($a + $b) / 2}]]
            for {set track [expr {int(ceil(double($a) / $pitch)) * $pitch}]} {$track <= $b} {incr track $pitch} {
                lappend places $track
            }
            foreach place $places {
                set last [lsearch -integer -bisect -index 0 $spans [expr {$place + $pad}]]
                set blocked 0
                for {set index $last} {$index >= 0 && $index > $last - 40} {incr index -1} {
                    lassign [lindex $spans $index] s0 s1 t0 t1
                    if {$s1 >= $place - $pad && $s0 <= $place + $pad && $t1 >= $c && $t0 <= $d} {
                        set blocked 1
                        break
                    }
                }
                if {!$blocked} {
                    set open 1
                    break
                }
            }
            if {$open} {
                break
            }
        }
        if {!$open} {
            return 0
        }
    }
    return 1
}

proc place_spare_cluster {name point free_name} {
    upvar 1 $free_name free
    global spare_mix spare_row_reach spare_x_reach
    set block [ord::get_db_block]
    set db [ord::get_db]
    lassign $point px py
    set px [dbu $px]; set py [dbu $py]
    set reach [dbu $spare_x_reach]

    set cells {}
    foreach {master count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list $master "${name}_[spare_kind $master]_$index"]
        }
    }
    lappend cells {*}[spare_tie_cells $name]

    # rows near the point, nearest first
    set order {}
    for {set index 0} {$index < [llength $free]} {incr index} {
        set box [[lindex $free $index 0] getBBox]
        if {[$box xMax] < $px - $reach || [$box xMin] > $px + $reach} {
            continue
        }
        lappend order [list $index [expr {abs(([$box yMin] + [$box yMax]) / 2 - $py)}]]
    }
    set order [lrange [lsort -real -index 1 $order] 0 [expr {2 * $spare_row_reach}]]

    set placed {}
    foreach cell $cells {
        lassign $cell master_name inst_name
        set master [$db findMaster $master_name]
        set columns [pin_columns $master]
        set best {}
        foreach entry $order {
            set index [lindex $entry 0]
            lassign [lindex $free $index] row intervals spans
            set site_width [[$row getSite] getWidth]
            set sites [expr {[$master getWidth] / $site_width}]
            set rx0 [[$row getBBox] xMin]
            set want [expr {int(round(double($px - $rx0) / $site_width))}]
            set limit [expr {$reach / $site_width}]
            for {set slot 0} {$slot < [llength $intervals]} {incr slot} {
                lassign [lindex $intervals $slot] start end
                if {$end - $start < $sites || $end < $want - $limit || $start > $want + $limit} {
                    continue
                }
                # positions from the nearest to the wanted site outwards
                set nearest [expr {min(max($want, $start), $end - $sites)}]
                for {set step 0} {$step <= $end - $start} {incr step} {
                    set found ""
                    foreach site [list [expr {$nearest - $step}] [expr {$nearest + $step}]] {
                        if {$site < $start || $site > $end - $sites || abs($site - $want) > $limit} {
                            continue
                        }
                        if {[pins_clear $columns [expr {$rx0 + $site * $site_width}] $spans $row]} {
                            set found $site
                            break
                        }
                    }
                    if {$found ne ""} {
                        set cost [expr {abs($found - $want) * $site_width + 4 * [lindex $entry 1]}]
                        if {$best eq "" || $cost < [lindex $best 0]} {
                            set best [list $cost $index $slot $found $sites]
                        }
                        break
                    }
                    if {$nearest - $step < $start && $nearest + $step > $end - $sites} {
                        break
                    }
                }
            }
        }
        if {$best eq ""} {
            error "spares: no free place for $inst_name within $spare_row_reach rows and $spare_x_reach um of $point"
        }
        lassign $best cost index slot site sites
        lassign [lindex $free $index] row intervals spans
        lassign [lindex $intervals $slot] start end
        set pieces {}
        if {$site > $start} {
            lappend pieces [list $start $site]
        }
        if {$end > $site + $sites} {
            lappend pieces [list [expr {$site + $sites}] $end]
        }
        set intervals [lreplace $intervals $slot $slot {*}$pieces]
        lset free $index 1 $intervals

        set inst [odb::dbInst_create $block $master $inst_name]
        set rx0 [[$row getBBox] xMin]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {$rx0 + $site * [[$row getSite] getWidth]}] [[$row getBBox] yMin]
        $inst setPlacementStatus PLACED
        lappend placed $inst
    }
    tie_spare_cluster $name $placed
    return $placed
}

proc spare_tie_cells {name} {
    global spare_mix spare_tie_cell spare_tie_fanout
    set db [ord::get_db]
    set inputs 0
    foreach {master count} $spare_mix {
        incr inputs [expr {$count * [llength [input_terms [$db findMaster $master]]]}]
    }
    set ties {}
    for {set index 0} {$index < ($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout} {incr index} {
        lappend ties [list $spare_tie_cell "${name}_tie_$index"]
    }
    return $ties
}

# Inputs are taken row by row and west to east in groups of the tie fanout,
# so that neighbouring pins share a tie net, and each group goes to the
# nearest tie cell not yet taken.
proc tie_spare_cluster {name insts} {
    global spare_tie_cell spare_tie_pin spare_tie_fanout
    set block [ord::get_db_block]
    set ties {}
    set pins {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        if {[[$inst getMaster] getName] eq $spare_tie_cell} {
            lappend ties $inst
            continue
        }
        foreach term [input_terms [$inst getMaster]] {
            lappend pins [list $y $x [$inst getName] $term $inst]
        }
    }
    set pins [lsort -integer -index 1 $pins]
    set pins [lsort -integer -index 0 $pins]
    for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
        set group [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]]
        set sx 0; set sy 0
        foreach pin $group {
            incr sx [lindex $pin 1]; incr sy [lindex $pin 0]
        }
        set cx [expr {$sx / [llength $group]}]; set cy [expr {$sy / [llength $group]}]
        set best -1
        for {set index 0} {$index < [llength $ties]} {incr index} {
            lassign [[lindex $ties $index] getLocation] tx ty
            set distance [expr {abs($tx - $cx) + abs($ty - $cy)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        if {$best < 0} {
            error "spares: no tie cell left in $name"
        }
        set tie [lindex $ties $best]
        set ties [lreplace $ties $best $best]
        set net [odb::dbNet_create $block "[$tie getName]_low"]
        [$tie findITerm $spare_tie_pin] connect $net
        foreach pin $group {
            [[lindex $pin 4] findITerm [lindex $pin 3]] connect $net
        }
    }
}

# Fill cells that a spare overlaps are removed, and their count returned.
proc remove_fill_under {spares} {
    set fill [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match {sg13g2_fill_*} [[$inst getMaster] getName]]} {
            dict lappend fill [[$inst getBBox] yMin] $inst
        }
    }
    set removed {}
    foreach spare $spares {
        set box [$spare getBBox]
        if {![dict exists $fill [$box yMin]]} {
            continue
        }
        foreach inst [dict get $fill [$box yMin]] {
            if {$inst in $removed} {
                continue
            }
            set other [$inst getBBox]
            if {[$other xMax] > [$box xMin] && [$other xMin] < [$box xMax]} {
                lappend removed $inst
            }
        }
    }
    foreach inst $removed {
        odb::dbInst_destroy $inst
    }
    return [llength $removed]
}

# Cell area of every instance named spare_*, in um2.
proc spare_area {} {
    set area 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            set master [$inst getMaster]
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            incr count
        }
    }
    return [list $count $area]
}

# Centroid in um of the cells whose names begin with one of the prefixes.
proc cells_centroid {prefixes} {
    set sx 0.0; set sy 0.0; set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                lassign [$inst getLocation] x y
                set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "spares: no cell begins with $prefixes"
    }
    return [list [microns [expr {$sx / $count}]] [microns [expr {$sy / $count}]]]
}

# SPARES IN THE BASE
# From release 2.0 the clusters take free sites of the legal placement and
# are fixed there before the clock tree, so that the later stages place and
# route around them.
proc place_spares {points} {
    set free [row_free_intervals]
    set spares {}
    set number 0
    foreach point $points {
        lappend spares {*}[place_spare_cluster [format spare_c%02d $number] $point free]
        incr number
    }
    foreach inst $spares {
        $inst setPlacementStatus FIRM
    }
    hold_spares
    lassign [spare_area] count area
    puts [format "spares: %d clusters, %d cells, %.0f um2, fixed" $number $count $area]
}

# Repair must not size, buffer or remove a spare or its tie nets. The mark
# does not pass through the DEF, so every stage that repairs sets it again.
proc hold_spares {} {
    set cells [get_cells -quiet spare_*]
    if {[llength $cells] == 0} {
        error "spares: no cell named spare_* in the layout"
    }
    set_dont_touch $cells
    set_dont_touch [get_nets -quiet spare_*]
}

proc spare_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            lappend found $inst
        }
    }
    if {[llength $found] == 0} {
        error "spares: no spare flip-flop in the layout"
    }
    return $found
}

# SPARE LEAVES
# Each spare flip-flop is lent to the clock of the nearest ungated register
# for the tree builder, which puts it into the leaf cluster of its
# neighbours, and tied again once the tree stands. That leaf is then left
# with a free load beside the flop for a later change. A flop with no
# ungated register of any clock within reach has no domain, since a change
# there could clock no bit without a new branch, and stays tied. Returns the
# lent flops with their tie nets.
proc lend_spare_clocks {clock_ports reach} {
    set block [ord::get_db_block]
    set registers {}
    foreach port $clock_ports {
        set net [[$block findBTerm $port] getNet]
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[[$pin getMTerm] getName] eq "CLK" && [$inst findITerm GATE] eq "NULL" &&
                ![string match spare_* [$inst getName]]} {
                lassign [$pin getAvgXY] -> x y
                lappend registers [list $x $y $net]
            }
        }
    }
    set lent {}
    set kept 0
    foreach inst [spare_flops] {
        set pin [$inst findITerm CLK]
        set tie [$pin getNet]
        if {$tie eq "NULL" || ![string match spare_*_low [$tie getName]]} {
            error "spares: [$inst getName]/CLK is not on its cluster's tie"
        }
        lassign [$pin getAvgXY] -> x y
        set nearest ""
        foreach register $registers {
            lassign $register rx ry net
            set distance [expr {abs($rx - $x) + abs($ry - $y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $net]
            }
        }
        if {$nearest eq "" || [microns [lindex $nearest 0]] > $reach} {
            puts [format "spare leaf %s: no ungated register within %.0f um, stays tied" [$inst getName] $reach]
            incr kept
            continue
        }
        $pin disconnect
        $pin connect [lindex $nearest 1]
        lappend lent $inst $tie
    }
    puts "spare leaves: [expr {[llength $lent] / 2}] spare flip-flops lent to the tree, $kept without a domain"
    return $lent
}

# The distance is the Manhattan one from the flop's clock pin to the nearest
# pin of its leaf, the driver's included, as the spare list measures it.
proc return_spare_clocks {lent fanout_limit reach_limit} {
    set leaves {}
    foreach {inst tie} $lent {
        set pin [$inst findITerm CLK]
        lappend leaves [$pin getNet]
        $pin disconnect
        $pin connect $tie
    }
    # A leaf that the tree builder gave to spares alone is left with no load.
    # It takes the nearest register of a leaf of the same tree that keeps
    # another, so that its buffer drives a real load and has room.
    foreach leaf [lsort -unique $leaves] {
        set loads [lmap load [$leaf getITerms] { if {[$load isOutputSignal]} continue; set load }]
        if {[llength $loads] > 0} {
            continue
        }
        lassign [[$leaf getFirstOutput] getAvgXY] -> x y
        set best ""
        foreach net [ungated_leaves $leaf] {
            set sinks [lmap load [$net getITerms] { if {[$load isOutputSignal]} continue; set load }]
            if {[llength $sinks] < 2} {
                continue
            }
            foreach pin $sinks {
                if {[[$pin getMTerm] getName] ne "CLK" || [string match spare_* [[$pin getInst] getName]]} {
                    continue
                }
                lassign [$pin getAvgXY] -> px py
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $pin $net]
                }
            }
        }
        if {$best eq "" || [microns [lindex $best 0]] > 2 * $reach_limit} {
            error "spares: no register near [$leaf getName], which spares alone use"
        }
        lassign $best distance pin source
        $pin disconnect
        $pin connect $leaf
        puts [format "spare leaves: %s takes %s/CLK from %s, %.1f um from its driver" [$leaf getName] \
            [[$pin getInst] getName] [$source getName] [microns $distance]]
    }

    # A spare whose leaf ended far from it takes the nearest other leaf of its
    # tree that still has a free load within reach, one spare a free load.
    set claimed {}
    foreach leaf $leaves {
        dict incr claimed [$leaf getName]
    }
    set placed_leaves {}
    foreach {inst tie} $lent leaf $leaves {
        lassign [[$inst findITerm CLK] getAvgXY] -> x y
        if {[leaf_reach $leaf $x $y] > $reach_limit} {
            set best ""
            foreach net [ungated_leaves $leaf] {
                set loads [llength [lmap load [$net getITerms] { if {[$load isOutputSignal]} continue; set load }]]
                set taken [expr {[dict exists $claimed [$net getName]] ? [dict get $claimed [$net getName]] : 0}]
                if {$loads + $taken >= $fanout_limit} {
                    continue
                }
                set reach [leaf_reach $net $x $y]
                if {$reach <= $reach_limit && ($best eq "" || $reach < [lindex $best 0])} {
                    set best [list $reach $net]
                }
            }
            if {$best ne ""} {
                dict incr claimed [$leaf getName] -1
                set leaf [lindex $best 1]
                dict incr claimed [$leaf getName]
                puts [format "spare leaves: %s takes the free load of %s, %.1f um away" [$inst getName] \
                    [$leaf getName] [lindex $best 0]]
            }
        }
        lappend placed_leaves $leaf
    }
    set leaves $placed_leaves

    set findings {}
    set worst 0.0
    foreach {inst tie} $lent leaf $leaves {
        set loads [lmap load [$leaf getITerms] { if {[$load isOutputSignal]} continue; set load }]
        lassign [[$inst findITerm CLK] getAvgXY] -> x y
        set reach [leaf_reach $leaf $x $y]
        if {[llength $loads] >= $fanout_limit || [llength $loads] == 0} {
            lappend findings "[$inst getName]: leaf [$leaf getName] keeps [llength $loads] loads"
        }
        if {$reach > $reach_limit} {
            lappend findings [format "%s: leaf %s is %.1f um away" [$inst getName] [$leaf getName] $reach]
        }
        set worst [expr {max($worst, $reach)}]
        puts [format "spare leaf %s: %s, %d loads, %.1f um" [$inst getName] [$leaf getName] [llength $loads] $reach]
    }
    puts [format "spare leaves: %d flip-flops tied again, farthest %.1f um from its leaf" \
        [expr {[llength $lent] / 2}] $worst]
    fail_on $findings "spare leaves"
}

# Distance in um from a point to the nearest pin of a net.
proc leaf_reach {net x y} {
    set reach -1
    foreach other [$net getITerms] {
        lassign [$other getAvgXY] -> ox oy
        set distance [microns [expr {abs($ox - $x) + abs($oy - $y)}]]
        if {$reach < 0 || $distance < $reach} {
            set reach $distance
        }
    }
    return $reach
}

# Leaf nets of the ungated tree that holds a net: from its root port down
# through buffers and inverters alone, the nets that drive registers.
proc ungated_leaves {net} {
    for {set depth 0} {[llength [$net getBTerms]] == 0} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $depth > 64} {
            error "spares: [$net getName] has no clock port above it"
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set nets [list $net]
    set leaves {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set current [lindex $nets $index]
        set registers 0
        foreach pin [$current getITerms] {
            if {[$pin isOutputSignal]} {
                continue
            }
            set inst [$pin getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[[$pin getMTerm] getName] eq "CLK" && [$inst findITerm GATE] eq "NULL"} {
                incr registers
            }
        }
        if {$registers > 0} {
            lappend leaves $current
        }
    }
    return $leaves
}

