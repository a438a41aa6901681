set check clock_trunks
source [file join [file dirname [info script]] views.tcl]
require_env {LEVEL DEF REPORT}

set level $::env(LEVEL)
set root_port clk_core
set lowest_layer Metal4
set width_factor 2.0                    ;# times the layer's minimum width
set pin_access 2.0                      ;# um around a pin where lower layers may reach it
set highest_layer Metal5                ;# listed only, the check passes higher layers

set partition_lef [expr {[info exists ::env(PARTITION_LEF)] ? $::env(PARTITION_LEF) : ""}]
if {$level eq "skua_ldm" && $partition_lef eq ""} {
    fail "the top needs PARTITION_LEF"
}
read_lefs $partition_lef
require_file $::env(DEF) "layout"
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
    return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

proc output_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            return [$pin getNet]
        }
    }
    return NULL
}

proc net_driver {net} {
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

proc driving_net {inst} {
    set pin [expr {[is_clock_gate $inst] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        fail "clock cell [$inst getName] has no input net"
    }
    return [$pin getNet]
}

# CLOCK TREE
# Nets of the tree, from the root port through repeaters and clock gates.
set root [$block findBTerm $root_port]
if {$root eq "NULL" || [$root getNet] eq "NULL"} {
    fail "no net on the clock port $root_port"
}
set tree [list [$root getNet]]
set index 0
while {$index < [llength $tree]} {
    set net [lindex $tree $index]
    incr index
    foreach pin [input_loads $net] {
        set inst [$pin getInst]
        if {[is_repeater $inst] || ([is_clock_gate $inst] && [$pin getMTerm] eq [[$inst findITerm CLK] getMTerm])} {
            set next [output_net $inst]
            if {$next ne "NULL" && $next ni $tree} {
                lappend tree $next
            }
        }
    }
}

# TRUNK NETS
# At the top, the nets from the root to the partitions' clock pins. In a
# partition, every tree net that drives a repeater of the tree, which leaves
# out the last level, whose nets drive only registers, gates and SRAMs.
set trunk {}
if {$level eq "skua_ldm"} {
    set partition_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst findITerm $root_port] ne "NULL"} {
            lappend partition_pins [$inst findITerm $root_port]
        }
    }
    if {[llength $partition_pins] != 4} {
        fail "[llength $partition_pins] partition clock pins, four expected"
    }
    foreach pin $partition_pins {
        set net [$pin getNet]
        for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
            if {$net ni $trunk} {
                lappend trunk $net
            }
            if {[llength [$net getBTerms]] > 0} {
                break
            }
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                fail "[$net getName] to [[$pin getInst] getName] has no driver"
            }
            set inst [$driver getInst]
            if {![is_repeater $inst] && ![is_clock_gate $inst]} {
                fail "the clock to [[$pin getInst] getName] passes through [$inst getName] ([[$inst getMaster] getName])"
            }
            set net [driving_net $inst]
        }
    }
} else {
    foreach net $tree {
        foreach pin [input_loads $net] {
            set inst [$pin getInst]
            set next [output_net $inst]
            if {[is_repeater $inst] && $next ne "NULL" && [llength [input_loads $next]] > 0} {
                lappend trunk $net
                break
            }
        }
    }
}
if {[llength $trunk] == 0} {
    fail "no trunk net below $root_port: the tree has no repeater that drives another"
}

# WIRES
# Vias are left out. A wire below the lowest trunk layer or under the width
# fails unless it lies within the pin access distance of a pin of its net.
proc pin_boxes {net} {
    set boxes {}
    foreach pin [$net getITerms] {
        lappend boxes [$pin getBBox]
    }
    foreach pin [$net getBTerms] {
        lappend boxes [$pin getBBox]
    }
    return $boxes
}

proc near_pin {shape boxes reach} {
    foreach box $boxes {
        if {[$shape xMin] >= [$box xMin] - $reach && [$shape xMax] <= [$box xMax] + $reach &&
            [$shape yMin] >= [$box yMin] - $reach && [$shape yMax] <= [$box yMax] + $reach} {
            return 1
        }
    }
    return 0
}

set lowest_level [[$tech findLayer $lowest_layer] getRoutingLevel]
set reach [expr {round($pin_access * $units)}]
set stream [open $::env(REPORT) w]
puts $stream "# $level trunk nets of $root_port, lowest layer $lowest_layer, width at least $width_factor times the layer minimum"
puts $stream "# net, fanout, then layer: length um at width um"
set unrouted {}
set faults {}
set segments {}
set highest_level [[$tech findLayer $highest_layer] getRoutingLevel]
foreach net $trunk {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted [$net getName]
        lappend segments [list [$net getName] "" "" "" "" "" unrouted fault]
        puts $stream "[$net getName] [llength [input_loads $net]] unrouted"
        continue
    }
    set boxes [pin_boxes $net]
    set lengths [dict create]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set layer [$shape getTechLayer]
        set width [expr {min([$shape getDX], [$shape getDY])}]
        set length [expr {max([$shape getDX], [$shape getDY])}]
        set key [list [$layer getName] [format %.2f [expr {double($width) / $units}]]]
        dict incr lengths $key $length
        set minimum [$layer getMinWidth]
        if {$minimum == 0} {
            set minimum [$layer getWidth]
        }
        set low [expr {[$layer getRoutingLevel] < $lowest_level}]
        set narrow [expr {$width < $width_factor * $minimum}]
        set verdict pass
        if {($low || $narrow) && ![near_pin $shape $boxes $reach]} {
            set verdict fault
            lappend faults [format "%s %s %.2f um long, %.2f um wide at (%.2f %.2f)" [$net getName] [$layer getName] \
                [expr {double($length) / $units}] [expr {double($width) / $units}] \
                [expr {double([$shape xMin]) / $units}] [expr {double([$shape yMin]) / $units}]]
        } elseif {$low || $narrow} {
            set verdict "pin access"
        }
        set rule {}
        if {$low} {
            lappend rule "below $lowest_layer"
        } elseif {[$layer getRoutingLevel] > $highest_level} {
            lappend rule "above $highest_layer"
        }
        if {$narrow} {
            lappend rule narrow
        }
        lappend segments [list [$net getName] [$layer getName] \
            [format %.3f [expr {double($width) / $units}]] [format %.3f [expr {double($length) / $units}]] \
            [format %.3f [expr {double([$shape xMin]) / $units}]] [format %.3f [expr {double([$shape yMin]) / $units}]] \
            [expr {[llength $rule] ? [join $rule " and "] : "met"}] $verdict]
    }
    set items {}
    foreach key [lsort -index 0 [dict keys $lengths]] {
        lappend items [format "%s: %.1f at %s" [lindex $key 0] [expr {double([dict get $lengths $key]) / $units}] [lindex $key 1]]
    }
    puts $stream "[$net getName] [llength [input_loads $net]] [join $items {, }]"
}
foreach fault $faults {
    puts $stream "fault $fault"
}
close $stream

# SEGMENT LIST
# With SEGMENTS set, every wire of the trunk goes to a CSV, with the rule of
# Metal4 or Metal5 at twice the minimum width and what the check made of it.
# The file appears only once it is complete.
proc csv_field {text} {
    if {[regexp {[",]} $text]} {
        return "\"[string map {\" \"\"} $text]\""
    }
    return $text
}

if {[info exists ::env(SEGMENTS)] && $::env(SEGMENTS) ne ""} {
    set list [open $::env(SEGMENTS).part w]
    puts $list "net,layer,width_um,length_um,x_um,y_um,rule,check"
    foreach segment $segments {
        puts $list [join [lmap field $segment {csv_field $field}] ,]
    }
    close $list
    file rename -force $::env(SEGMENTS).part $::env(SEGMENTS)
    puts "segments: [llength $segments] in $::env(SEGMENTS)"
}

set summary "$level: [llength $trunk] trunk nets of [llength $tree] tree nets, [llength $unrouted] unrouted, [llength $faults] wires below $lowest_layer or narrow"
if {[llength $unrouted] > 0 || [llength $faults] > 0} {
    foreach fault [lrange $faults 0 9] {
        puts "  $fault"
    }
    if {[llength $unrouted] > 0} {
        puts "  unrouted: [join [lrange $unrouted 0 9] {, }]"
    }
    fail $summary
}
puts "pass $check: $summary"
