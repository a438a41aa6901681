# METAL-ONLY EDITS
# Procedures for a gate-level patch on spare cells. No cell is created,
# moved or resized: each gate of the patch is a spare of its kind, its
# inputs are taken off their tie and joined to the patch's nets, and every
# net whose pins change is listed for routing with the rest held.
set eco_used {}
set eco_blocked {}                      ;# spares whose output pin the held wires shut in
set eco_changed {}
set eco_log {}
set eco_repeater_cell buf_8
set eco_repeater_distance 400.0         ;# um of Manhattan length between repeaters
set eco_leaf_fanout 8
set eco_clock_root clk_core
set eco_leaf_cell buf_8

proc eco_note {args} {
    global eco_log
    lappend eco_log [join $args "\t"]
    puts "eco: [join $args { }]"
}

proc eco_mark {net} {
    global eco_changed
    if {$net ne "NULL" && [$net getName] ni $eco_changed} {
        lappend eco_changed [$net getName]
    }
}

proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc eco_existing_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in the layout"
    }
    return $net
}

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the layout"
    }
    return $inst
}

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean place of the cells on the named nets, or of the instance given.
proc eco_centroid {nets {near ""}} {
    if {$near ne ""} {
        return [eco_center [eco_inst $near]]
    }
    set sx 0.0; set sy 0.0; set count 0
    foreach name $nets {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            lassign [eco_center [$iterm getInst]] x y
            set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
            incr count
        }
    }
    if {$count == 0} {
        error "eco: no placed pin on $nets to put a gate near"
    }
    return [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
}

proc eco_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The nearest spare of the kind that no edit has taken.
proc eco_take_spare {kind point} {
    global eco_used eco_blocked
    set best ""
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match spare_c* $name] || [[$inst getMaster] getName] ne "sg13g2_$kind" || $name in $eco_used
                || $name in $eco_blocked} {
            continue
        }
        set distance [eco_distance [eco_center $inst] $point]
        if {$best eq "" || $distance < $best_distance || ($distance == $best_distance && $name < [$best getName])} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no free spare of kind $kind is left"
    }
    lappend eco_used [$best getName]
    return $best
}

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    eco_mark [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    eco_mark $net
}

proc eco_output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
            return [[$iterm getMTerm] getName]
        }
    }
    error "eco: [$inst getName] has no output"
}

# A gate of the patch: its output drives OUT and its inputs join PINS (pin
# net pairs), inputs not named stay on their tie.
proc eco_gate {kind out pins {near ""}} {
    set point [eco_centroid [dict values $pins] $near]
    set inst [eco_take_spare $kind $point]
    dict for {pin name} $pins {
        eco_connect $inst $pin [eco_near_copy $name $inst]
    }
    eco_connect $inst [eco_output_pin $inst] [eco_net $out]
    lassign [eco_center $inst] x y
    eco_note gate [$inst getName] $out [format "%.2f %.2f" [microns $x] [microns $y]]
    return $inst
}

# A net of release 1.3 whose every pin stands far from the new load reaches
# it through a spare buffer taken beside the driver, so that a small gate of
# the old logic does not drive a long new wire.
set eco_local_distance 200.0            ;# um from a driver that it drives unbuffered
set eco_local_reach 80.0                ;# um from the driver to its buffer at most
set eco_local_buffer buf_2

proc eco_near_copy {name load} {
    global eco_local_distance eco_local_buffer eco_local_reach
    set net [eco_net $name]
    if {[string match eco_* $name]} {
        return $net
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set nearest ""
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $load} {
            set distance [eco_distance [eco_center [$iterm getInst]] [eco_center $load]]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
    }
    if {$driver eq "" || $nearest <= [dbu $eco_local_distance]} {
        return $net
    }
    set buffer [eco_take_spare $eco_local_buffer [eco_center $driver]]
    if {[eco_distance [eco_center $buffer] [eco_center $driver]] > [dbu $eco_local_reach]} {
        error "eco: no spare $eco_local_buffer within $eco_local_reach um of the driver of $name"
    }
    set copy [eco_net eco_copy_[$load getName]_[$net getId]]
    eco_connect $buffer A $net
    eco_connect $buffer X $copy
    eco_note buffer [$buffer getName] [$copy getName] "from $name for [$load getName]"
    return $copy
}

# The patch names nets of one netlist: each is checked at a pin before the
# edits, so that a rebuilt base with other names stops here.
proc eco_expect {inst_name pin net} {
    set iterm [[eco_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"
            || [string map {\\ {}} [[$iterm getNet] getName]] ne [string map {\\ {}} $net]} {
        error "eco: $inst_name/$pin is not on $net"
    }
}

proc eco_rewire {inst_name pin net} {
    eco_connect [eco_inst $inst_name] $pin [eco_net $net]
    eco_note rewire $inst_name/$pin $net
}

# CLOCK, RESET AND SCAN OF A SPARE FLIP-FLOP
# Nets reached from ROOT through buffers and inverters alone.
proc eco_buffer_tree {root} {
    set found [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![eco_is_input $iterm]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                continue
            }
            set next [[$inst findITerm [eco_output_pin $inst]] getNet]
            if {$next ne "NULL" && $next ni $found} {
                lappend found $next
                lappend queue $next
            }
        }
    }
    return $found
}

proc eco_is_input {iterm} {
    return [expr {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}}]
}

proc eco_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[eco_is_input $iterm]} {
            incr count
        }
    }
    return $count
}

# The net that drives NET through buffers and inverters, up to the first
# other cell or a port.
proc eco_tree_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

# The nearest net of TREE with room for one more load, and of the same
# polarity as REFERENCE (an even number of inverters between them).
proc eco_net_with_room {tree point} {
    global eco_leaf_fanout
    set best ""
    set best_distance 0
    foreach net $tree {
        if {[eco_loads $net] >= $eco_leaf_fanout} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set distance [eco_distance [eco_center [$iterm getInst]] $point]
                if {$best eq "" || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq ""} {
        error "eco: no net with room in the tree"
    }
    return $best
}

proc eco_parity {root net} {
    set parity 0
    while {$net ne $root} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
            set parity [expr {1 - $parity}]
        }
        set net [[$driver findITerm A] getNet]
    }
    return $parity
}

proc eco_same_polarity {root tree reference} {
    set want [eco_parity $root $reference]
    return [lmap net $tree {expr {[eco_parity $root $net] == $want ? $net : [continue]}}]
}

# Ungated leaves of the clock: nets of the port's tree that drive a
# register's clock pin directly.
proc eco_ungated_leaves {} {
    global eco_clock_root
    set port [[ord::get_db_block] findBTerm $eco_clock_root]
    set leaves {}
    foreach net [eco_buffer_tree [$port getNet]] {
        foreach iterm [$net getITerms] {
            if {[eco_is_input $iterm] && [[$iterm getMTerm] getName] eq "CLK"
                    && [string match sg13g2_sdfrbpq_* [[[$iterm getInst] getMaster] getName]]} {
                lappend leaves $net
                break
            }
        }
    }
    return $leaves
}

# The nearest ungated clk_core leaf with room for a register. Every leaf of
# the top is at the fanout of 8, so the first flop takes a spare buffer as
# a new leaf, fed from the nearest net of the tree with room, and later
# flops share it while it has room.
proc eco_clock_leaf {point} {
    global eco_leaf_fanout eco_clock_root eco_leaf_cell
    set leaves [eco_ungated_leaves]
    set room [lmap net $leaves {expr {[eco_loads $net] < $eco_leaf_fanout ? $net : [continue]}}]
    if {[llength $room]} {
        return [eco_net_with_room $room $point]
    }
    # the feed is a net that drives leaf buffers, so the new leaf sits as
    # deep in the tree as the others
    set inner {}
    foreach net $leaves {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set feed [[[$iterm getInst] findITerm A] getNet]
                if {$feed ni $inner && $feed ni $leaves} {
                    lappend inner $feed
                }
            }
        }
    }
    set feed [eco_net_with_room $inner $point]
    set buffer [eco_take_spare $eco_leaf_cell $point]
    set leaf [eco_net eco_clock_leaf_[llength [eco_ungated_leaves]]]
    eco_connect $buffer A $feed
    eco_connect $buffer X $leaf
    eco_note leaf [$buffer getName] [$leaf getName] "fed from [$feed getName]"
    return $leaf
}

proc eco_sibling_leaves {leaf} {
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set feed [[[$iterm getInst] findITerm A] getNet]
        }
    }
    set found {}
    foreach iterm [$feed getITerms] {
        if {[eco_is_input $iterm]} {
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                set net [[$inst findITerm X] getNet]
                if {$net ne $leaf} {
                    lappend found $net
                }
            }
        }
    }
    return $found
}

# A spare flip-flop for OUT: clock from the nearest ungated clk_core leaf with
# room, reset from the reset tree of REFERENCE, scan enable from its scan
# enable tree, and a place in the chain after a flop of the same leaf.
proc eco_flop {out pins reference} {
    global eco_clock_root
    set point [eco_centroid [dict values $pins]]
    set inst [eco_take_spare sdfrbpq_1 $point]
    set here [eco_center $inst]
    dict for {pin name} $pins {
        eco_connect $inst $pin [eco_net $name]
    }
    set q [eco_net $out]
    eco_connect $inst Q $q

    set leaf [eco_clock_leaf $here]
    eco_connect $inst CLK $leaf

    set ref [eco_inst $reference]
    foreach pin {RESET_B SCE} {
        set net [[$ref findITerm $pin] getNet]
        set root [eco_tree_root $net]
        set tree [eco_same_polarity $root [eco_buffer_tree $root] $net]
        eco_connect $inst $pin [eco_net_with_room $tree $here]
    }

    # chain: previous flop F on the leaf, next flop G fed from F's Q. A new
    # leaf has no flop of its own, so F is taken from its sibling leaves,
    # those fed from the same net of the tree, or else is the nearest flop
    # of any ungated leaf. Synchronizer stages are left alone, so that no
    # chain enters a crossing's first stage.
    set best ""
    set near [list $leaf]
    if {[string match eco_clock_leaf_* [$leaf getName]]} {
        set near [eco_sibling_leaves $leaf]
    }
    set sinks {}
    foreach net $near {
        lappend sinks {*}[$net getITerms]
    }
    foreach iterm $sinks {
        set previous [$iterm getInst]
        if {$previous eq $inst || [[$iterm getMTerm] getName] ne "CLK" || [string match *sync* [$previous getName]]} {
            continue
        }
        set hop [[$previous findITerm Q] getNet]
        foreach load [$hop getITerms] {
            if {[[$load getMTerm] getName] eq "SCD" && [$load getInst] ne $inst} {
                set distance [eco_distance [eco_center $previous] $here]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $hop [$load getInst] $previous]
                }
            }
        }
    }
    if {$best eq "" && [string match eco_clock_leaf_* [$leaf getName]]} {
        foreach net [eco_ungated_leaves] {
            foreach iterm [$net getITerms] {
                set previous [$iterm getInst]
                if {[[$iterm getMTerm] getName] ne "CLK" || [string match *sync* [$previous getName]]
                        || [string match spare_* [$previous getName]]} {
                    continue
                }
                set hop [[$previous findITerm Q] getNet]
                foreach load [$hop getITerms] {
                    if {[[$load getMTerm] getName] eq "SCD" && ![string match spare_* [[$load getInst] getName]]} {
                        set distance [eco_distance [eco_center $previous] $here]
                        if {$best eq "" || $distance < [lindex $best 0]} {
                            set best [list $distance $hop [$load getInst] $previous]
                        }
                    }
                }
            }
        }
    }
    if {$best eq ""} {
        error "eco: no scan hop between two flops of [$leaf getName]"
    }
    lassign $best distance hop next previous
    eco_connect $inst SCD $hop
    eco_connect $next SCD $q
    eco_note flop [$inst getName] $out clock [$leaf getName] reset [[[$inst findITerm RESET_B] getNet] getName] \
        scan_enable [[[$inst findITerm SCE] getNet] getName] after [$previous getName] before [$next getName]
    return $inst
}

# REPEATERS
# A net from its driver to a far sink goes through spare buffers, each taken
# near the next point at the repeater distance along the way. Returns the
# net at the sink.
proc eco_repeat {net_name sink} {
    global eco_repeater_cell eco_repeater_distance
    set net [eco_existing_net $net_name]
    set from ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set from [eco_center [$iterm getInst]]
        }
    }
    set to [eco_center [eco_inst $sink]]
    set step [dbu $eco_repeater_distance]
    set length [eco_distance $from $to]
    set count [expr {int(ceil(double($length) / $step)) - 1}]
    set current $net_name
    for {set index 1} {$index <= $count} {incr index} {
        set fraction [expr {double($index) / ($count + 1)}]
        set point [list [expr {round([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}] \
            [expr {round([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]]
        set inst [eco_take_spare $eco_repeater_cell $point]
        set next ${net_name}_r$index
        eco_connect $inst A [eco_net $current]
        eco_connect $inst X [eco_net $next]
        lassign [eco_center $inst] x y
        eco_note repeater [$inst getName] $next [format "%.2f %.2f" [microns $x] [microns $y]]
        set current $next
    }
    return $current
}
