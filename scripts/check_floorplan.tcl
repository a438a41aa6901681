foreach name {DEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "check-floorplan: no placed layout in DEF ([expr {[info exists ::env($name)] ? $::env($name) : "unset"}])"
        exit 1
    }
}

# TARGETS
set target_utilization 52.0             ;# percent, routed
set utilization_tolerance 3.0
set growth {1.03 1.05}                  ;# tree and repair after placement, 4.3% in lane-final-2
set min_halo 40.0
set chain_count 8
set chain_clock clk_core
set max_chain_length 1000
set top_signal_layer Metal5
set supply_layers {Metal1 Metal5 TopMetal1}

set outcomes {}
proc target {name passed detail} {
    global outcomes
    lappend outcomes [list $name $passed]
    puts [format "%-4s %-22s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
}

proc run_checks {} {
    global target_utilization utilization_tolerance growth min_halo chain_count chain_clock
    global max_chain_length top_signal_layer supply_layers
    global srams macro_halo macro_orientation pin_layers west_pins clock_pin signal_layers
    global scan_enable first_stage_pattern

    read_libraries $srams
    read_def $::env(DEF)
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set macros [block_instances]

    # UTILIZATION
    lassign [cell_areas] cells macro_area
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set placed [expr {100.0 * ($cells + $macro_area) / $core_area}]
    set low [expr {100.0 * ($cells * [lindex $growth 0] + $macro_area) / $core_area}]
    set high [expr {100.0 * ($cells * [lindex $growth 1] + $macro_area) / $core_area}]
    target utilization [expr {$low >= $target_utilization - $utilization_tolerance &&
                              $high <= $target_utilization + $utilization_tolerance}] \
        [format "placed %.1f%%, routed %.1f%% to %.1f%% after growth, target %.0f%% +- %.0f" \
            $placed $low $high $target_utilization $utilization_tolerance]

    # HALOS AND KEEP-OUTS
    set findings {}
    if {$macro_halo < $min_halo} {
        lappend findings "flow halo $macro_halo um"
    }
    foreach inst $macros {
        set halo [$inst getHalo]
        if {$halo eq "NULL"} {
            lappend findings "[$inst getName] has no halo"
            continue
        }
        foreach side {xMin yMin xMax yMax} {
            if {[microns [$halo $side]] < $min_halo} {
                lappend findings "[$inst getName] halo $side [microns [$halo $side]] um"
            }
        }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - [dbu $min_halo]}]
        set y0 [expr {[$box yMin] - [dbu $min_halo]}]
        set x1 [expr {[$box xMax] + [dbu $min_halo]}]
        set y1 [expr {[$box yMax] + [dbu $min_halo]}]
        foreach row [$block getRows] {
            set rbox [$row getBBox]
            if {[$rbox xMin] < $x1 && $x0 < [$rbox xMax] && [$rbox yMin] < $y1 && $y0 < [$rbox yMax]} {
                lappend findings "row [$row getName] inside the halo of [$inst getName]"
                break
            }
        }
    }
    target halos [expr {[llength $findings] == 0}] \
        [expr {[llength $findings] ? [join [lrange $findings 0 4] "; "] : "[llength $macros] macros, $min_halo um kept free of rows"}]

    # MACRO ROW AND ORIENTATION
    set findings {}
    set banks {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$inst getOrient] ne "R0"} {
            lappend findings "[$inst getName] is [$inst getOrient]"
        }
        if {[$box yMax] != [$core yMax]} {
            lappend findings "[$inst getName] top at [microns [$box yMax]], core top at [microns [$core yMax]]"
        }
        # signal pins on the edge that faces the logic
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} {
                continue
            }
            if {[[$mterm getBBox] yMax] > [[$inst getMaster] getHeight] / 10} {
                lappend findings "[$inst getName] pin [$mterm getName] is not on the south edge"
                break
            }
        }
        if {![regexp {u_bank(\d)} [$inst getName] -> bank]} {
            lappend findings "[$inst getName] names no bank"
        }
        lappend banks [list [$box xMin] $bank [$inst getName]]
    }
    set order {}
    foreach entry [lsort -integer -index 0 $banks] {
        lappend order [lindex $entry 1]
    }
    if {$order ne [lsort -integer $order]} {
        lappend findings "banks from west to east: $order"
    }
    if {[llength $macros] != 4} {
        lappend findings "[llength $macros] macros"
    }
    target macro_row [expr {[llength $findings] == 0}] \
        [expr {[llength $findings] ? [join [lrange $findings 0 4] "; "] : "one row flush with the core top, R0, banks west to east $order"}]

    # PIN SIDES
    set findings {}
    set west 0
    set east 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set want east
        foreach pattern $west_pins {
            if {[string match $pattern $name]} {
                set want west
            }
        }
        set pins [$bterm getBPins]
        if {[llength $pins] == 0} {
            lappend findings "$name has no pin"
            continue
        }
        foreach bpin $pins {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $pin_layers} {
                    lappend findings "$name on $layer"
                }
                if {$want eq "west" && [$box xMin] != [$die xMin]} {
                    lappend findings "$name is not on the west edge"
                } elseif {$want eq "east" && [$box xMax] != [$die xMax]} {
                    lappend findings "$name is not on the east edge"
                }
                if {$name eq $clock_pin} {
                    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
                    set offset [expr {abs($middle - ([$die yMin] + [$die yMax]) / 2.0)}]
                    if {$offset > [dbu 5.0]} {
                        lappend findings "$name is [microns $offset] um from the middle of the east edge"
                    }
                }
            }
        }
        incr $want
    }
    target pin_sides [expr {[llength $findings] == 0}] \
        [expr {[llength $findings] ? [join [lrange $findings 0 4] "; "] : "$west west, $east east on $pin_layers, $clock_pin in the middle of the east edge"}]

    # SCAN CHAINS
    # Spare flip-flops stand tied in their clusters and join no chain.
    set findings {}
    set flops {}
    set spares 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} {
            continue
        }
        if {[string match spare_* [$inst getName]]} {
            incr spares
        } else {
            dict set flops $inst 0
        }
    }
    set lengths {}
    for {set index 0} {$index < $chain_count} {incr index} {
        set bterm [$block findBTerm "scan_in\[$index\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            lappend findings "scan_in\[$index\] drives nothing"
            continue
        }
        set net [$bterm getNet]
        set length 0
        set clocks {}
        set last ""
        while 1 {
            set next [scan_loads $net]
            if {[llength $next] != 1} {
                if {"scan_out\[$index\]" ni [scan_out_of $net]} {
                    lappend findings "chain $index breaks after $length flops ([llength $next] next stages)"
                }
                break
            }
            set inst [lindex $next 0]
            if {[dict get $flops $inst]} {
                lappend findings "chain $index meets [$inst getName] twice"
                break
            }
            dict set flops $inst 1
            dict set clocks [clock_root $inst] 1
            incr length
            set last $inst
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} {
                lappend findings "chain $index ends at [$inst getName] with Q open"
                break
            }
        }
        if {[dict keys $clocks] ne [list $chain_clock]} {
            lappend findings "chain $index on clocks [dict keys $clocks]"
        }
        if {$length > $max_chain_length} {
            lappend findings "chain $index holds $length flops"
        }
        if {$last ne "" && [string match $first_stage_pattern [$last getName]]} {
            lappend findings "chain $index ends on the synchronizer stage [$last getName]"
        }
        lappend lengths $length
    }
    set loose 0
    dict for {inst seen} $flops {
        if {!$seen} {
            incr loose
        }
    }
    if {$loose} {
        lappend findings "$loose scan flops in no chain"
    }
    target scan_chains [expr {[llength $findings] == 0}] \
        [expr {[llength $findings] ? [join [lrange $findings 0 4] "; "] : "$chain_count chains on $chain_clock, lengths $lengths, $spares spare flops apart"}]

    # ROUTING LAYERS
    set findings {}
    set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
    foreach layer $signal_layers {
        set level [[$tech findLayer $layer] getRoutingLevel]
        if {$level < 1 || $level > $top_level} {
            lappend findings "flow routes signals on $layer"
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getName] ni $supply_layers} {
                        lappend findings "[$net getName] on [$layer getName]"
                        break
                    }
                }
            }
        } elseif {[$net getWire] ne "NULL"} {
            foreach shape [[$net getWire] getShapes] {
                if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
                    lappend findings "[$net getName] routed on [[$shape getTechLayer] getName]"
                    break
                }
            }
        }
    }
    target routing_layers [expr {[llength $findings] == 0}] \
        [expr {[llength $findings] ? [join [lsort -unique [lrange $findings 0 4]] "; "] : "signals [join $signal_layers -], supplies on $supply_layers"}]
}

# Scan data pins fed by a net, through buffers that repair may have added.
proc scan_loads {net} {
    set found {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        set name [[$pin getMTerm] getName]
        if {$name eq "SCD"} {
            lappend found $inst
        } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[scan_loads $out]
            }
        }
    }
    return $found
}

# Ports that a net reaches through buffers. The chain's last flop can also
# drive a functional output, so every port is collected.
proc scan_out_of {net} {
    set ports {}
    foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
    }
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$pin isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                lappend ports {*}[scan_out_of $out]
            }
        }
    }
    return $ports
}

proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
                foreach input {CLK A} {
                    if {[$driver findITerm $input] ne "NULL"} {
                        set next [[$driver findITerm $input] getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    return none
}

set root [file normalize [file join [file dirname [info script]] ..]]
if {[catch {
    source $root/flow/skua_lane/setup.tcl
    run_checks
} message]} {
    puts "check-floorplan: error: $message"
    exit 1
}
set failed 0
foreach outcome $outcomes {
    if {![lindex $outcome 1]} {
        incr failed
    }
}
if {[llength $outcomes] != 6} {
    puts "check-floorplan: [llength $outcomes] of 6 targets checked"
    exit 1
}
puts "check-floorplan: [expr {6 - $failed}] of 6 targets met"
exit [expr {$failed > 0}]
