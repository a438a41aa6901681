# DECAP
# Kinds, their width in sites and their capacitance at the typical corner
# (scripts/decap_capacitance.sp). The wider cell holds more per site.
set decap_kinds {
    sg13g2_decap_8 7 35.5
    sg13g2_decap_4 4 17.9
}
set decap_region 48.0                   ;# um, side of a square region of the core
set decap_share_limit 0.50              ;# of a region's free sites
set decap_fill [expr {[info exists ::env(DECAP_FILL)] && $::env(DECAP_FILL) ne "" ? $::env(DECAP_FILL) : 0.50}]

proc region_of {x y} {
    global decap_region
    set core [[ord::get_db_block] getCoreArea]
    return [list [expr {int(floor([microns [expr {$x - [$core xMin]}]] / $decap_region))}] \
        [expr {int(floor([microns [expr {$y - [$core yMin]}]] / $decap_region))}]]
}

# Free runs of sites, split at the regions' west and east sides, by region:
# each run as {row first_site end_site}.
proc free_runs {} {
    global decap_region
    set core [[ord::get_db_block] getCoreArea]
    set runs [dict create]
    foreach entry [row_free_intervals] {
        lassign $entry row intervals
        set box [$row getBBox]
        set width [[$row getSite] getWidth]
        foreach interval $intervals {
            lassign $interval start end
            while {$start < $end} {
                set x [expr {[$box xMin] + $start * $width}]
                set key [region_of $x [$box yMin]]
                set side [expr {[$core xMin] + ([lindex $key 0] + 1) * [dbu $decap_region]}]
                set stop [expr {min($end, int(ceil(double($side - [$box xMin]) / $width)))}]
                if {$stop <= $start} {
                    set stop [expr {$start + 1}]
                }
                dict lappend runs $key [list $row $start $stop]
                set start $stop
            }
        }
    }
    return $runs
}

# Distance in um from a region's centre to the nearest box of the given
# places, each {x0 y0 x1 y1} in um.
proc region_distance {key boxes} {
    global decap_region
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {[microns [$core xMin]] + ([lindex $key 0] + 0.5) * $decap_region}]
    set y [expr {[microns [$core yMin]] + ([lindex $key 1] + 0.5) * $decap_region}]
    set nearest 1e9
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set dx [expr {max(0.0, max($x0 - $x, $x - $x1))}]
        set dy [expr {max(0.0, max($y0 - $y, $y - $y1))}]
        set nearest [expr {min($nearest, $dx + $dy)}]
    }
    return $nearest
}

# Decap into each run of free sites from its west end, up to the fill share
# of the run, region by region from the places given (nearest first), until
# the target capacitance in pF stands. Runs that touch a keep-out box get
# none.
proc insert_decap_near {target boxes {keepouts {}}} {
    global decap_kinds decap_fill
    set block [ord::get_db_block]
    set db [ord::get_db]
    set runs [free_runs]
    set order {}
    foreach key [dict keys $runs] {
        lappend order [list $key [region_distance $key $boxes]]
    }
    set order [lsort -real -index 1 $order]

    set placed 0.0
    set count 0
    set reached ""
    foreach entry $order {
        lassign $entry key distance
        if {$placed >= $target} {
            break
        }
        foreach run [dict get $runs $key] {
            lassign $run row start end
            set box [$row getBBox]
            set width [microns [[$row getSite] getWidth]]
            set x0 [expr {[microns [$box xMin]] + $start * $width}]
            set x1 [expr {[microns [$box xMin]] + $end * $width}]
            set y0 [microns [$box yMin]]
            set y1 [microns [$box yMax]]
            set kept 0
            foreach keepout $keepouts {
                lassign $keepout k0 l0 k1 l1
                if {$x0 < $k1 && $k0 < $x1 && $y0 < $l1 && $l0 < $y1} {
                    set kept 1
                }
            }
            if {$kept} {
                continue
            }
            set budget [expr {int(floor($decap_fill * ($end - $start)))}]
            set site $start
            foreach {master sites capacitance} $decap_kinds {
                while {$budget >= $sites && $placed < $target} {
                    set inst [odb::dbInst_create $block [$db findMaster $master] decap_$count]
                    $inst setOrient [$row getOrient]
                    $inst setLocation [expr {[[$row getBBox] xMin] + $site * [[$row getSite] getWidth]}] \
                        [[$row getBBox] yMin]
                    $inst setPlacementStatus FIRM
                    incr site $sites
                    incr budget -$sites
                    incr count
                    set placed [expr {$placed + $capacitance / 1000.0}]
                }
            }
        }
        set reached $distance
    }
    puts [format "decap: %d cells, %.1f pF of %.1f pF aimed, up to %.0f um from the first places" \
        $count $placed $target $reached]
}

# Cells, area and capacitance of the decap, and the largest share of a
# region's free sites that it takes, counted from the layout: decap sites
# over decap and free sites together.
proc check_decap_share {level} {
    global decap_kinds decap_share_limit
    set block [ord::get_db_block]
    array set kind_count {}
    array set kind_area {}
    set capacitance 0.0
    set taken [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set index [lsearch -exact $decap_kinds $master]
        if {$index < 0 || $index % 3} {
            continue
        }
        set sites [lindex $decap_kinds [expr {$index + 1}]]
        incr kind_count($master)
        set kind_area($master) [expr {[info exists kind_area($master)] ? $kind_area($master) : 0.0}]
        set box [$inst getBBox]
        set kind_area($master) [expr {$kind_area($master) + [microns [$box dx]] * [microns [$box dy]]}]
        set capacitance [expr {$capacitance + [lindex $decap_kinds [expr {$index + 2}]] / 1000.0}]
        dict incr taken [region_of [$box xMin] [$box yMin]] $sites
    }
    if {[array size kind_count] == 0} {
        error "check decap share: no decap cell in the layout"
    }
    set free [dict create]
    dict for {key runs} [free_runs] {
        foreach run $runs {
            dict incr free $key [expr {[lindex $run 2] - [lindex $run 1]}]
        }
    }
    set worst 0.0
    set worst_key ""
    dict for {key sites} $taken {
        set open [expr {[dict exists $free $key] ? [dict get $free $key] : 0}]
        set share [expr {double($sites) / ($sites + $open)}]
        if {$share > $worst} {
            set worst $share
            set worst_key $key
        }
    }
    set cells 0
    set area 0.0
    foreach master [lsort [array names kind_count]] {
        incr cells $kind_count($master)
        set area [expr {$area + $kind_area($master)}]
        puts [format "decap %s: %d %s, %.0f um2" $level $kind_count($master) $master $kind_area($master)]
    }
    lassign $worst_key column band
    puts [format "decap %s: %d cells, %.0f um2, %.1f pF, largest share %.1f%% of the free sites in region %d,%d" \
        $level $cells $area $capacitance [expr {100.0 * $worst}] $column $band]
    if {$worst > $decap_share_limit} {
        error [format "check decap share: %.1f%% of the free sites in region %d,%d, above %.0f%%" \
            [expr {100.0 * $worst}] $column $band [expr {100.0 * $decap_share_limit}]]
    }
    puts "check decap share: clean"
}
