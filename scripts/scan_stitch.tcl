proc is_scan_flop {inst} {
    return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm CLK] ne "NULL"}]
}

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return NULL
}

# Clock port and edge of a register, traced back through buffers, inverters
# and clock gates.
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [list [[lindex $bterms 0] getName] $inverted]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[$cell findITerm CLK] ne "NULL" && [$cell findITerm GATE] ne "NULL"} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
            set net [[$cell findITerm A] getNet]
            if {$kind eq "inv"} {
                set inverted [expr {!$inverted}]
            }
        } else {
            error "scan stitch: clock of [$inst getName] passes through [$cell getName] ($master)"
        }
    }
    error "scan stitch: clock of [$inst getName] is deeper than 64 cells"
}

# A synchronizer's first stage: named so, or fed straight by a flop of another
# clock.
proc is_first_stage {inst clocks pattern} {
    if {[string match $pattern [$inst getName]]} {
        return 1
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![dict exists $clocks [$driver getInst]]} {
        return 0
    }
    return [expr {[dict get $clocks [$driver getInst]] ne [dict get $clocks $inst]}]
}

proc location_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_net {block name} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "scan stitch: net $name exists already"
    }
    return $net
}

# Net of an input port, made if the port is unused.
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [new_net $block $name]
        $bterm connect $net
    }
    return $net
}

# Removes a buffer or tie cell whose output no longer drives anything, and
# then its own drivers that are left so.
proc remove_dead_driver {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf_\d+|tiehi|tielo)$} $master]} {
        return
    }
    set inputs {}
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$pin isSpecial] || [$pin getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$pin isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return
            }
        } else {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver [driver_of $net]
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && $driver ne "NULL"} {
            remove_dead_driver [$driver getInst]
        }
    }
}

# Output port driven by a buffer from the chain's last flop. The RTL ties the
# scan outputs low, and that tie is taken away.
proc drive_scan_out {block index net near} {
    set name "scan_out\[$index\]"
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set port_net [$bterm getNet]
    if {$port_net eq "NULL"} {
        set port_net [new_net $block $name]
        $bterm connect $port_net
    }
    set driver [driver_of $port_net]
    if {$driver ne "NULL"} {
        set cell [$driver getInst]
        $driver disconnect
        remove_dead_driver $cell
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_out_${index}_buffer]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    lassign [location_of $near] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Splits flops into bands of equal count by height, then orders each band out
# along its lower half and back along its upper half.
proc order_chains {flops count} {
    set placed {}
    foreach inst $flops {
        lappend placed [concat [list $inst] [location_of $inst]]
    }
    set placed [lsort -integer -index 2 $placed]
    set total [llength $placed]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set band [lrange $placed $first $last]
        set half [expr {[llength $band] / 2}]
        set outward [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
        set back [lsort -integer -index 1 [lrange $band $half end]]
        set order {}
        foreach entry [concat $outward $back] {
            lappend order [lindex $entry 0]
        }
        lappend chains $order
    }
    return $chains
}

# Stitching by location, after a first global placement. Each chain holds the
# flops of one clock and edge. chains: {index clock} pairs, on the ports
# scan_in[index] and scan_out[index].
proc scan_stitch {chains max_length first_stage_pattern} {
    set block [ord::get_db_block]

    set clocks {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} {
            continue
        }
        if {[[$inst findITerm SCD] getNet] ne "NULL"} {
            error "scan stitch: [$inst getName] is stitched already"
        }
        set clock [clock_of $inst]
        if {$clock eq ""} {
            error "scan stitch: [$inst getName] has no clock from a port"
        }
        dict set clocks $inst $clock
    }

    set domains {}
    dict for {inst clock} $clocks {
        dict lappend domains $clock $inst
    }
    set indexes {}
    foreach chain $chains {
        lassign $chain index clock
        dict lappend indexes $clock $index
    }

    set stitched 0
    dict for {clock flops} $domains {
        lassign $clock port inverted
        if {$inverted || ![dict exists $indexes $port]} {
            error "scan stitch: [llength $flops] flops on [expr {$inverted ? "the falling edge of " : ""}]$port have no chain"
        }
        set chain_indexes [dict get $indexes $port]
        set count [llength $chain_indexes]
        if {[llength $flops] > $count * $max_length} {
            error "scan stitch: [llength $flops] flops on $port need more than $count chains of $max_length"
        }

        foreach index $chain_indexes order [order_chains $flops $count] {
            # no chain ends on a synchronizer's first stage
            set end [expr {[llength $order] - 1}]
            while {$end > 0 && [is_first_stage [lindex $order $end] $clocks $first_stage_pattern]} {
                incr end -1
            }
            if {[is_first_stage [lindex $order $end] $clocks $first_stage_pattern]} {
                error "scan stitch: chain $index holds only synchronizer first stages"
            }
            set last [lindex $order $end]
            set order [concat [lreplace $order $end $end] [list $last]]

            set net [port_net $block "scan_in\[$index\]"]
            set position 0
            foreach inst $order {
                [$inst findITerm SCD] connect $net
                set q [$inst findITerm Q]
                set net [$q getNet]
                if {$net eq "NULL"} {
                    set net [new_net $block "scan_chain_${index}_$position"]
                    $q connect $net
                }
                incr position
            }
            drive_scan_out $block $index $net $last
            puts "scan chain $index on $port: [llength $order] flops"
            incr stitched [llength $order]
        }
    }
    dict for {port chain_indexes} $indexes {
        if {![dict exists $domains [list $port 0]]} {
            error "scan stitch: chains $chain_indexes have no flops on $port"
        }
    }
    puts "scan stitch: $stitched flops in [llength $chains] chains"
}
