# Raises an error that lists the findings, if any.
proc fail_on {findings what} {
    if {[llength $findings] == 0} {
        puts "check $what: clean"
        return
    }
    foreach finding [lrange $findings 0 19] {
        puts "  $finding"
    }
    if {[llength $findings] > 20} {
        puts "  ... and [expr {[llength $findings] - 20}] more"
    }
    error "check $what: [llength $findings] findings"
}

# Output of a script. An error in the script is raised again, which
# with_output_to_variable would swallow.
proc capture {script} {
    utl::redirectStringBegin
    set failed [catch {uplevel 1 $script} message options]
    set text [utl::redirectStringEnd]
    if {$failed} {
        puts -nonewline $text
        return -options $options $message
    }
    return $text
}

# A constraint that matches nothing only warns in the timer, so its messages
# are caught while the file is read.
proc read_constraints {sdc} {
    if {![file exists $sdc]} {
        error "constraints $sdc are missing"
    }
    set text [capture {read_sdc $sdc}]
    puts -nonewline $text
    set findings {}
    foreach line [split $text "\n"] {
        if {[regexp {not found|no valid objects|matches nothing|no such} $line]} {
            lappend findings $line
        }
    }
    fail_on $findings "constraints match"
}

# Items of check_setup that match an ignore pattern (pins not yet stitched)
# are left out. A warning without items counts as a finding.
proc check_constrained {{ignore {}}} {
    set text [capture {set clean [check_setup -verbose -unconstrained_endpoints -no_clock]}]
    set findings {}
    set warning ""
    set ignored 0
    set items {}
    foreach line [split $text "\n"] {
        if {[regexp {^Warning: (.*)} $line -> warning]} {
            dict set items $warning 0
        } elseif {[regexp {^\s+(\S+)} $line -> item]} {
            dict incr items $warning
            set matched 0
            foreach pattern $ignore {
                if {[string match $pattern $item]} {
                    set matched 1
                }
            }
            if {$matched} {
                incr ignored
            } else {
                lappend findings "$warning $item"
            }
        } elseif {[regexp {^\[(WARNING|INFO)} $line]} {
            puts $line
        } elseif {[string trim $line] ne ""} {
            lappend findings $line
        }
    }
    dict for {warning count} $items {
        if {$count == 0} {
            lappend findings $warning
        }
    }
    if {!$clean && $warning eq ""} {
        lappend findings "check_setup failed without a report"
    }
    if {$ignored} {
        puts "check constrained endpoints: $ignored pins left for later ($ignore)"
    }
    fail_on $findings "constrained endpoints"
}

proc check_macros {orientations} {
    set block [ord::get_db_block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set findings {}
    set macros [block_instances]
    set index 0
    foreach inst $macros {
        incr index
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend findings "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend findings "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend findings "$name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni $orientations} {
            lappend findings "$name is [$inst getOrient], not in $orientations"
        }
        foreach other [lrange $macros $index end] {
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
                [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                lappend findings "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $macros] == 0} {
        lappend findings "no macro found"
    }
    fail_on $findings "macros"
}

# Every supply pin on a supply net, and each supply net a clean grid.
proc check_supplies {nets} {
    set block [ord::get_db_block]
    set findings {}
    foreach inst [$block getInsts] {
        foreach pin [$inst getITerms] {
            if {[$pin getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$pin getNet]
            if {$net eq "NULL"} {
                lappend findings "[$inst getName]/[[$pin getMTerm] getName] is unconnected"
            } elseif {[$net getSigType] ne [$pin getSigType]} {
                lappend findings "[$inst getName]/[[$pin getMTerm] getName] is on [$net getName]"
            }
        }
    }
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
            lappend findings "supply net $name has no grid"
            continue
        }
        if {[catch {check_power_grid -net $name} message]} {
            lappend findings "check_power_grid -net $name: $message"
        }
    }
    fail_on $findings "supplies"
}
