set check spare_flops
source [file join [file dirname [info script]] views.tcl]
require_env {LEVEL DEF}

set level $::env(LEVEL)
set leaf_root clk_core                  ;# domain of the leaves offered to a tied flop
set fanout_limit 8
set slew_limit 0.4                      ;# ns, as the clock slew check
set spare_pattern {spare_*}

# From release 2.0 the tree leaves a leaf with room within REACH um of each
# spare flip-flop, in the domain of its nearest ungated register. A flop with
# no ungated register of any clock within that distance has no domain and
# is owed no leaf. Without REACH, every tied flop is offered the nearest
# clk_core leaf with room at any distance, or a feed for a new leaf, as the
# lists of releases 1.3 and 1.4 were written.
set reach [expr {[info exists ::env(REACH)] && $::env(REACH) ne "" ? $::env(REACH) : ""}]
if {$reach ne "" && ![string is double -strict $reach]} {
    fail "REACH is a distance in um, not $reach"
}

# VIEWS AND LAYOUT
set partition_lef [expr {[info exists ::env(PARTITION_LEF)] ? $::env(PARTITION_LEF) : ""}]
set partition_lib [expr {[info exists ::env(PARTITION_LIB)] ? $::env(PARTITION_LIB) : ""}]
if {$level eq "skua_ldm" && ($partition_lef eq "" || $partition_lib eq "")} {
    fail "the top needs PARTITION_LEF and PARTITION_LIB"
}
read_lefs $partition_lef
read_liberties slow $partition_lib
require_file $::env(DEF) "layout"
read_def $::env(DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
if {[$block getName] ne $level} {
    fail "$::env(DEF) holds [$block getName], not $level"
}

proc microns {value} {
    return [expr {double($value) / $::units}]
}

proc um {value} {
    return [format %.2f [microns $value]]
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [master_of $inst]]
}

proc is_clock_gate {inst} {
    return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

proc is_flop {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && ![is_clock_gate $inst]}]
}

proc is_tie {inst} {
    return [string match {sg13g2_tie*} [master_of $inst]]
}

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return NULL
}

proc input_loads {net} {
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lappend loads $pin
        }
    }
    return $loads
}

proc output_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            return [$pin getNet]
        }
    }
    return NULL
}

# Clock path of a net up to its root port. The kind is leaf when a port is
# reached, tied when a tie cell drives the path, and open or logic when the
# path ends without a driver or on another cell.
proc clock_path {net} {
    set path [list [$net getName]]
    set gated 0
    for {set depth 0} {$depth < 100} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            set root [[lindex [$net getBTerms] 0] getName]
            return [dict create kind leaf root $root gated $gated path [concat $path [list "$root port"]]]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [dict create kind open root "" gated $gated path $path]
        }
        set inst [$driver getInst]
        lappend path "[$inst getName] [master_of $inst]"
        if {[is_tie $inst]} {
            return [dict create kind tied root "" gated $gated path $path]
        }
        if {[is_clock_gate $inst]} {
            set gated 1
            set input [$inst findITerm CLK]
        } elseif {[is_repeater $inst]} {
            set input [$inst findITerm A]
        } else {
            return [dict create kind logic root "" gated $gated path $path]
        }
        set net [$input getNet]
        if {$net eq "NULL"} {
            return [dict create kind open root "" gated $gated path $path]
        }
        lappend path [$net getName]
    }
    fail "clock path from [lindex $path 0] deeper than 100 cells"
}

proc pin_center {pin} {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# LEAVES
# Tree nets below a root port, through repeaters and clock gates, whose
# every load is a flip-flop's clock pin, each with whether a clock gate lies
# above it. Nets with a non-default rule are trunks and left out.
proc clock_leaves {port} {
    set root [$::block findBTerm $port]
    if {$root eq "NULL" || [$root getNet] eq "NULL"} {
        fail "no net on the clock port $port"
    }
    set nets [list [$root getNet]]
    set gated [dict create [[$root getNet] getName] 0]
    set leaves {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        set loads [input_loads $net]
        set sinks 0
        foreach pin $loads {
            set inst [$pin getInst]
            set terminal [[$pin getMTerm] getName]
            if {[is_flop $inst] && $terminal eq "CLK"} {
                incr sinks
            } elseif {[is_repeater $inst] || ([is_clock_gate $inst] && $terminal eq "CLK")} {
                set next [output_net $inst]
                if {$next ne "NULL" && ![dict exists $gated [$next getName]]} {
                    dict set gated [$next getName] [expr {[dict get $gated [$net getName]] || [is_clock_gate $inst]}]
                    lappend nets $next
                }
            }
        }
        if {$sinks > 0 && $sinks == [llength $loads] && [$net getNonDefaultRule] eq "NULL"} {
            lappend leaves [list $net [dict get $gated [$net getName]] $sinks]
        }
    }
    return [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $leaves]
}

# TEST SPARES
# With TEST_SPARES set, the layout's own spare cells are removed with the
# nets that only they used, so that the test starts from a layout without
# spares at any release. Test spares are then added, the layout is written
# to TEST_DEF and the session ends. TEST_SPARES=good adds cluster c90: a tie
# cell, a flop with its clock tied, and a buffer that makes a new leaf for a
# second flop, since at release 1.2 hardly any ungated leaf has a free sink.
# TEST_SPARES=gated adds cluster c91 too, with one flop on a gated leaf and
# one on a full ungated leaf. TEST_SPARES=none adds nothing. The places are
# not legalized.
proc add_test_cell {master name near offset} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    lassign [$near getLocation] x y
    $inst setLocation [expr {$x + round($offset * $::units)}] $y
    $inst setOrient [$near getOrient]
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_test_cluster {cluster near clocks} {
    set tie [add_test_cell sg13g2_tielo ${cluster}_tie_0 $near 10]
    set tie_net [odb::dbNet_create $::block ${cluster}_tie_0_lo]
    [$tie findITerm L_LO] connect $tie_net
    set index 0
    foreach clock $clocks {
        set flop [add_test_cell sg13g2_sdfrbpq_1 ${cluster}_sdfrbpq_1_$index $near [expr {20 + 20 * $index}]]
        foreach pin {D SCD SCE RESET_B} {
            [$flop findITerm $pin] connect $tie_net
        }
        [$flop findITerm CLK] connect [expr {$clock eq "tied" ? $tie_net : $clock}]
        puts "test spares: [$flop getName] on [expr {$clock eq "tied" ? "its tie" : [$clock getName]}]"
        incr index
    }
}

proc first_leaf {leaves gated room} {
    foreach leaf $leaves {
        lassign $leaf net leaf_gated sinks
        if {$leaf_gated == $gated && ($sinks < $::fanout_limit) == $room} {
            return $net
        }
    }
    fail "test spares: no [expr {$gated ? "gated" : "ungated"}] $::leaf_root leaf [expr {$room ? "with" : "without"} ] room"
}

proc remove_spares {} {
    set nets {}
    set count 0
    foreach inst [$::block getInsts] {
        if {![string match $::spare_pattern [$inst getName]]} {
            continue
        }
        foreach pin [$inst getITerms] {
            if {[$pin getNet] ne "NULL" && [[$pin getNet] getName] ni $nets} {
                lappend nets [[$pin getNet] getName]
            }
        }
        odb::dbInst_destroy $inst
        incr count
    }
    foreach name $nets {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    puts "test spares: $count spare cells of the layout removed"
}

if {[info exists ::env(TEST_SPARES)] && $::env(TEST_SPARES) ne ""} {
    require_env {TEST_DEF}
    if {$::env(TEST_SPARES) ni {none good gated}} {
        fail "TEST_SPARES is none, good or gated, not $::env(TEST_SPARES)"
    }
    remove_spares
    if {$::env(TEST_SPARES) eq "none"} {
        write_def $::env(TEST_DEF)
        puts "test spares: $::env(TEST_DEF)"
        exit 0
    }
    set leaves [clock_leaves $leaf_root]
    set full [first_leaf $leaves 0 0]
    set near [[driver_of $full] getInst]
    set upper [[$near findITerm A] getNet]
    set buffer [add_test_cell sg13g2_buf_8 spare_c90_buf_8_0 $near 80]
    set new_leaf [odb::dbNet_create $block spare_c90_buf_8_0_leaf]
    [$buffer findITerm A] connect $upper
    [$buffer findITerm X] connect $new_leaf
    add_test_cluster spare_c90 $near [list $new_leaf tied]
    if {$::env(TEST_SPARES) eq "gated"} {
        set gated_leaf [first_leaf $leaves 1 1]
        add_test_cluster spare_c91 [[driver_of $gated_leaf] getInst] [list $gated_leaf $full]
    }
    write_def $::env(TEST_DEF)
    puts "test spares: $::env(TEST_DEF)"
    exit 0
}

# SPARE FLIP-FLOPS
require_env {CSV}
set spares {}
set flops {}
foreach inst [$block getInsts] {
    if {[string match $spare_pattern [$inst getName]]} {
        lappend spares $inst
        if {[is_flop $inst]} {
            lappend flops $inst
        }
    }
}
if {[llength $spares] == 0} {
    fail "no instance named $spare_pattern in $::env(DEF)"
}
if {[llength $flops] == 0} {
    fail "[llength $spares] spare cells, none of them a flip-flop"
}
set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]

# Kinds of flip-flop that the level's own registers use.
set own_kinds {}
foreach inst [$block getInsts] {
    if {![string match $spare_pattern [$inst getName]] && [is_flop $inst] && [master_of $inst] ni $own_kinds} {
        lappend own_kinds [master_of $inst]
    }
}

# TIMING
# Transitions come from the sign-off extraction when SPEF is given, and
# otherwise from a placement estimate, which also covers nets that no
# extraction has seen yet, such as a spare's new leaf.
set spef [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne "" ? $::env(SPEF) : "placement"}]
read_parasitics $spef
read_mode $level func

proc worst_slew {net} {
    set worst 0.0
    foreach pin [input_loads $net] {
        set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        set slew [get_property [get_pins $name] slew_max]
        if {![string is double -strict $slew]} {
            fail "no slew at $name"
        }
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

# OFFERED LEAVES
# A leaf of clk_core is offered to a spare when no clock gate lies above it,
# it has fewer than 8 sinks and its worst sink transition is under the
# limit.
set roots [list $leaf_root]
if {$reach ne "" && [$block findBTerm clk_link] ne "NULL"} {
    lappend roots clk_link
}
set registers {}
foreach root $roots {
    set root_leaves [clock_leaves $root]
    set root_offered {}
    foreach leaf $root_leaves {
        lassign $leaf net gated sinks
        if {$gated} {
            continue
        }
        foreach pin [input_loads $net] {
            if {![string match $spare_pattern [[$pin getInst] getName]]} {
                lappend registers [list $pin $root]
            }
        }
        if {$sinks >= $fanout_limit} {
            continue
        }
        set slew [worst_slew $net]
        if {$slew < $slew_limit} {
            lappend root_offered [list $net $sinks $slew [dict get [clock_path $net] path]]
        }
    }
    dict set offered_by $root $root_offered
    puts "leaves: [llength $root_leaves] of $root, [llength [lsearch -all -index 1 $root_leaves 0]] ungated,\
        [llength $root_offered] ungated with room for one more sink"
    if {$root eq $leaf_root} {
        set leaves $root_leaves
        set offered $root_offered
    }
}

# Clock and distance in um of the ungated register nearest a pin.
proc nearest_register {pin} {
    lassign [pin_center $pin] x y
    set best {"" -1}
    foreach register $::registers {
        lassign $register other root
        lassign [pin_center $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {[lindex $best 1] < 0 || $distance < [lindex $best 1]} {
            set best [list $root $distance]
        }
    }
    return $best
}

# FEEDS FOR A NEW LEAF
# Where no ungated leaf has room (the top, where every leaf has 8 sinks), a
# used spare flip-flop takes a spare buffer as a new leaf, fed from a net
# that drives ungated leaves' buffers and has room for one more load.
set feeds {}
if {[llength $offered] == 0 && $reach eq ""} {
    set seen {}
    foreach leaf $leaves {
        lassign $leaf net gated sinks
        if {$gated} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
            continue
        }
        set feed [[[$driver getInst] findITerm A] getNet]
        if {$feed eq "NULL" || [$feed getName] in $seen} {
            continue
        }
        lappend seen [$feed getName]
        set loads [llength [input_loads $feed]]
        if {$loads < $fanout_limit} {
            lappend feeds [list $feed $loads [worst_slew $feed] [dict get [clock_path $feed] path]]
        }
    }
    puts "feeds: [llength $feeds] nets of $leaf_root that drive ungated leaf buffers and have room for a new leaf"
}

proc nearest_leaf {pin {candidates ""}} {
    if {$candidates eq ""} {
        set candidates $::offered
    }
    lassign [pin_center $pin] x y
    set best {}
    set best_distance -1
    foreach entry $candidates {
        set net [lindex $entry 0]
        if {$net eq [$pin getNet]} {
            continue
        }
        foreach other [$net getITerms] {
            lassign [pin_center $other] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best_distance $distance
                set best $entry
            }
        }
    }
    return [list $best $best_distance]
}

# LIST
proc csv_field {text} {
    if {[regexp {[",]} $text]} {
        return "\"[string map {\" \"\"} $text]\""
    }
    return $text
}

# FREE LOADS
# With REACH, every tied flop of a domain is given a free load of its own:
# candidate leaves within reach, nearest pairs first, each leaf up to its
# room, so that the two flops of a cluster never count on one free load. A
# flop left over by that order takes a load from a flop that can move to
# another leaf with room (an augmenting path), so the count is the largest
# that the leaves' room allows.
proc take_free_load {name seen_name} {
    upvar $seen_name seen
    foreach candidate [dict get $::candidates $name] {
        lassign $candidate distance leaf entry
        if {[dict exists $seen $leaf]} {
            continue
        }
        dict set seen $leaf 1
        set holders [expr {[dict exists $::holders $leaf] ? [dict get $::holders $leaf] : {}}]
        if {[llength $holders] < [dict get $::room $leaf]} {
            dict lappend ::holders $leaf $name
            dict set ::assigned $name [list $entry $distance]
            return 1
        }
        foreach other $holders {
            if {[take_free_load $other seen]} {
                set holders [dict get $::holders $leaf]
                dict set ::holders $leaf [lreplace $holders [lsearch -exact $holders $other] \
                    [lsearch -exact $holders $other] $name]
                dict set ::assigned $name [list $entry $distance]
                return 1
            }
        }
    }
    return 0
}

set assigned [dict create]
set candidates [dict create]
set holders [dict create]
if {$reach ne ""} {
    set pairs {}
    foreach inst $flops {
        set pin [$inst findITerm CLK]
        if {[$pin getNet] eq "NULL" || [dict get [clock_path [$pin getNet]] kind] ne "tied"} {
            continue
        }
        lassign [nearest_register $pin] domain register_distance
        if {$domain eq "" || [microns $register_distance] > $reach} {
            continue
        }
        lassign [pin_center $pin] x y
        foreach entry [dict get $offered_by $domain] {
            set best -1
            foreach other [[lindex $entry 0] getITerms] {
                lassign [pin_center $other] ox oy
                set distance [expr {abs($ox - $x) + abs($oy - $y)}]
                if {$best < 0 || $distance < $best} {
                    set best $distance
                }
            }
            if {[microns $best] <= $reach} {
                lappend pairs [list $best [$inst getName] $entry]
            }
        }
    }
    set room [dict create]
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance name entry
        set leaf [[lindex $entry 0] getName]
        if {![dict exists $room $leaf]} {
            dict set room $leaf [expr {max(0, $fanout_limit - [lindex $entry 1])}]
        }
        dict lappend candidates $name [list $distance $leaf $entry]
        set holders_now [expr {[dict exists $holders $leaf] ? [dict get $holders $leaf] : {}}]
        if {[dict exists $assigned $name] || [llength $holders_now] >= [dict get $room $leaf]} {
            continue
        }
        dict set assigned $name [list $entry $distance]
        dict lappend holders $leaf $name
    }
    set moved 0
    dict for {name options} $candidates {
        if {![dict exists $assigned $name]} {
            set seen [dict create]
            if {[take_free_load $name seen]} {
                incr moved
            }
        }
    }
    puts "free loads: [dict size $assigned] flops given one, $moved of them by moving another flop's"
}

set rows {}
set problems {}
set tied_count 0
set leaf_hung 0
set without_domain 0
foreach inst $flops {
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    lassign [$inst getLocation] x y
    set row [list [$inst getName] [master_of $inst] [um $x] [um $y] [$inst getOrient]]
    set faults {}
    if {[master_of $inst] ni $own_kinds} {
        lappend faults "kind not used by the level's registers ([join $own_kinds { }])"
    }
    if {$net eq "NULL"} {
        set path [dict create kind open root "" gated 0 path {}]
        lappend row "" open "" "" "" "" ""
        lappend faults "clock pin open"
    } else {
        set path [clock_path $net]
        set kind [dict get $path kind]
        lappend row [$net getName] $kind [dict get $path root]
        if {$kind eq "leaf"} {
            incr leaf_hung
            set fanout [llength [input_loads $net]]
            set slew [worst_slew $net]
            lappend row [expr {[dict get $path gated] ? "yes" : "no"}] [join [dict get $path path] " < "] \
                $fanout [format %.3f $slew]
            if {[dict get $path gated]} {
                lappend faults "a clock gate lies on its path"
            }
            if {$fanout > $fanout_limit} {
                lappend faults "leaf fanout $fanout over $fanout_limit"
            }
            if {$slew > $slew_limit} {
                lappend faults [format "transition %.3f ns over %.1f ns" $slew $slew_limit]
            }
        } else {
            lappend row "" [join [dict get $path path] " < "] "" ""
            if {$kind eq "tied"} {
                incr tied_count
            } elseif {$kind eq "logic"} {
                lappend faults "clock pin driven by [lindex [dict get $path path] end]"
            } else {
                lappend faults "clock pin open"
            }
        }
    }
    set domain ""
    if {$reach ne "" && [dict get $path kind] ne "leaf"} {
        lassign [nearest_register $pin] domain register_distance
        if {$domain ne "" && [microns $register_distance] > $reach} {
            set domain none
        }
    }
    if {$domain eq "none"} {
        lappend row "" "" "" "" ""
        set note [format "no domain, nearest ungated register %.0f um" [microns $register_distance]]
    } elseif {[dict get $path kind] ne "leaf" || [llength $faults] > 0} {
        if {[dict exists $assigned [$inst getName]]} {
            lassign [dict get $assigned [$inst getName]] entry distance
        } elseif {$domain ne ""} {
            lassign [nearest_leaf $pin [dict get $offered_by $domain]] entry distance
        } else {
            lassign [nearest_leaf $pin] entry distance
        }
        if {$domain ne "" && ![dict exists $assigned [$inst getName]]} {
            lappend faults [format "no free load of its own on an ungated %s leaf within %.0f um" $domain $reach]
            if {[llength $entry] == 0} {
                lappend row "" "" "" "" ""
            } else {
                lassign $entry leaf fanout slew leaf_path
                lappend row [$leaf getName] [um $distance] $fanout [format %.3f $slew] [join $leaf_path " < "]
            }
        } elseif {[llength $entry] == 0 && [llength $feeds] > 0} {
            lassign [nearest_leaf $pin $feeds] entry distance
            lassign $entry feed fanout slew feed_path
            lappend row "new leaf on [$feed getName]" [um $distance] $fanout [format %.3f $slew] [join $feed_path " < "]
        } elseif {[llength $entry] == 0} {
            lappend faults "no ungated $leaf_root leaf with room"
            lappend row "" "" "" "" ""
        } else {
            lassign $entry leaf fanout slew leaf_path
            lappend row [$leaf getName] [um $distance] $fanout [format %.3f $slew] [join $leaf_path " < "]
        }
    } else {
        lappend row "" "" "" "" ""
    }
    if {[llength $faults]} {
        lappend row [join $faults "; "]
    } elseif {$domain eq "none"} {
        lappend row "ok, $note"
        incr without_domain
    } else {
        lappend row ok
    }
    lappend rows $row
    if {[llength $faults] > 0} {
        lappend problems "[$inst getName]: [join $faults {; }]"
    }
}

# LOADED LEAVES
# The leaves must meet the clock transition limit with their given spares
# on them: the flops join their leaves in this session, and the leaves are
# timed on a placement estimate, since no extraction holds the new wires.
set loaded_worst 0.0
if {[dict size $assigned] > 0} {
    dict for {name entry} $assigned {
        set pin [[$block findInst $name] findITerm CLK]
        $pin disconnect
        $pin connect [lindex $entry 0 0]
    }
    read_parasitics placement
    set loaded [dict create]
    dict for {name entry} $assigned {
        set leaf [lindex $entry 0 0]
        if {![dict exists $loaded [$leaf getName]]} {
            dict set loaded [$leaf getName] [worst_slew $leaf]
        }
        set slew [dict get $loaded [$leaf getName]]
        set loaded_worst [expr {max($loaded_worst, $slew)}]
        if {$slew >= $slew_limit} {
            set index [lsearch -index 0 $rows $name]
            set row [lindex $rows $index]
            lset rows $index 17 [format "transition %.3f ns with the spares on %s" $slew [$leaf getName]]
            lappend problems [format "%s: transition %.3f ns on %s with the spares on it" $name $slew [$leaf getName]]
        }
    }
    puts [format "loaded leaves: %d spares on %d leaves, worst transition %.3f ns with them" \
        [dict size $assigned] [dict size $loaded] $loaded_worst]
}

set stream [open $::env(CSV).part w]
puts $stream [join {name master x_um y_um orient clock_net clock domain gated clock_path leaf_fanout
    worst_transition_ns nearest_leaf distance_um nearest_fanout nearest_transition_ns nearest_path verdict} ,]
foreach row $rows {
    puts $stream [join [lmap field $row {csv_field $field}] ,]
}
close $stream
file rename -force $::env(CSV).part $::env(CSV)

set summary "$level: [llength $flops] spare flip-flops of [llength $spares] spare cells, $leaf_hung on leaves, $tied_count tied, parasitics $spef"
if {$reach ne ""} {
    append summary [format ", a free load of its own within %s um for %d, worst leaf transition %.3f ns with them, %d without a domain" \
        $reach [dict size $assigned] $loaded_worst $without_domain]
}
if {[llength $problems] > 0} {
    foreach problem [lrange $problems 0 9] {
        puts "  $problem"
    }
    fail "$summary, [llength $problems] with a fault"
}
puts "pass $check: $summary"
