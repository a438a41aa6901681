set check current_density_load
source [file join [file dirname [info script]] views.tcl]
require_env {LEVEL DEF SPEF ACTIVITY OUT}

set level $::env(LEVEL)
set out $::env(OUT)
set supply_volts 1.08                   ;# slow_1p08V_125C
set signal_count 200                    ;# most active signal nets of each level

# VIEWS AND LAYOUT
set partition_lef [expr {[info exists ::env(PARTITION_LEF)] ? $::env(PARTITION_LEF) : ""}]
set partition_lib [expr {[info exists ::env(PARTITION_LIB)] ? $::env(PARTITION_LIB) : ""}]
set partition_power [expr {[info exists ::env(PARTITION_POWER)] ? $::env(PARTITION_POWER) : ""}]
if {$level eq "skua_ldm" && ($partition_lef eq "" || $partition_lib eq "" || $partition_power eq "")} {
    fail "the top needs PARTITION_LEF, PARTITION_LIB and PARTITION_POWER"
}
read_lefs $partition_lef
read_liberties slow $partition_lib
require_file $::env(DEF) "layout"
read_def $::env(DEF)
if {![read_parasitics $::env(SPEF)]} {
    fail "the analysis needs extracted parasitics, not an estimate"
}
check_annotation
read_mode $level func
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

proc um {dbu} {
    return [format %.4f [expr {double($dbu) / $::units}]]
}

# WORKLOAD ACTIVITY
# The sign-off run's annotation holds a line for each pin and port,
#   set "::so::activity(NAME)" {DENSITY DUTY}
# with the density in transitions per second and hierarchy written with
# dots. Its closing lines, which apply it, are skipped. Another quoted set
# line fails, and so does a name that is not in the netlist.
set activity_file $::env(ACTIVITY)
require_file $activity_file "workload activity"
set stream [open $activity_file]
set skipped 0
set line_number 0
while {[gets $stream line] >= 0} {
    incr line_number
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> key density duty]} {
        if {![string is double -strict $density] || ![string is double -strict $duty]} {
            fail "bad activity on line $line_number of $activity_file: $line"
        }
        set activity([string map {\\ {}} $key]) [list $density $duty]
    } elseif {[string match {set "*} $line]} {
        fail "cannot read line $line_number of $activity_file: $line"
    } else {
        incr skipped
    }
}
close $stream
if {[array size activity] == 0} {
    fail "no activity in $activity_file"
}

# set_power_activity takes transitions per nanosecond.
set applied 0
foreach pin [get_pins -hierarchical *] {
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists activity($key)]} {
        lassign $activity($key) density duty
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        unset activity($key)
        incr applied
    }
}
foreach port [get_ports *] {
    set key [string map {\\ {}} [get_full_name $port]]
    if {[info exists activity($key)]} {
        lassign $activity($key) density duty
        if {[get_property $port direction] eq "input"} {
            set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
        }
        unset activity($key)
        incr applied
    }
}
if {[array size activity] > 0} {
    fail "[array size activity] activity names are not in the netlist, such as [lindex [array names activity] 0]"
}
puts "activity: $applied pins and ports from $activity_file, $skipped other lines skipped"

# INSTANCE POWER
# A partition draws the power of its own run at this corner, as the sign-off
# command counts it.
set partition_watts 0.0
if {$partition_power ne ""} {
    require_file $partition_power "partition power"
    set stream [open $partition_power]
    gets $stream
    while {[gets $stream line] >= 0} {
        set watts [lindex [split $line \t] 2]
        if {![string is double -strict $watts]} {
            fail "cannot read '$line' in $partition_power"
        }
        set partition_watts [expr {$partition_watts + $watts}]
    }
    close $stream
}

set stream [open $out/$level.power.tsv.part w]
puts $stream "instance\tcell\tpower_w"
set total 0.0
set partitions {}
foreach inst [get_cells *] {
    set db_inst [sta::sta_to_db_inst $inst]
    set master [$db_inst getMaster]
    if {[$master isBlock] && $partition_lef ne "" && [$master getName] eq "skua_lane"} {
        set watts $partition_watts
        lappend partitions $db_inst
    } else {
        set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    }
    if {![string is double -strict $watts]} {
        fail "no power for [get_full_name $inst]"
    }
    puts $stream [join [list [$db_inst getName] [$master getName] $watts] \t]
    set total [expr {$total + $watts}]
}
close $stream
file rename -force $out/$level.power.tsv.part $out/$level.power.tsv
if {$total <= 0} {
    fail "the workload draws no power in $level"
}
puts [format "power: %.3f mW over %d instances at %.2f V, %.3f mA" \
    [expr {$total * 1e3}] [llength [get_cells *]] $supply_volts [expr {$total / $supply_volts * 1e3}]]

# PARTITION SUPPLY POINTS
# At the top, each TopVia2 array that lands on a partition's TopMetal1
# supply pin is a supply point of that partition's own grid. They are
# written in the partition's coordinates, one file for each copy and net.
proc pin_boxes {master pin_name layer_name} {
    set boxes {}
    set mterm [$master findMTerm $pin_name]
    if {$mterm eq "NULL"} {
        return {}
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

if {$level eq "skua_ldm"} {
    if {[llength $partitions] == 0} {
        fail "no partition in the top"
    }
    set names {}
    foreach inst $partitions {
        if {[$inst getOrient] ne "R0"} {
            fail "[$inst getName] is placed [$inst getOrient]; the supply points are mapped for R0 only"
        }
        lassign [$inst getLocation] origin_x origin_y
        set bounds [$inst getBBox]
        foreach pin_name {VDD VSS} {
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                fail "[$inst getName]/$pin_name is not connected"
            }
            set boxes [pin_boxes [$inst getMaster] $pin_name TopMetal1]
            set points {}
            foreach swire [[$iterm getNet] getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia]} {
                        continue
                    }
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$box getTechVia]
                    }
                    if {[[$via getBottomLayer] getName] ne "TopMetal1" || [[$via getTopLayer] getName] ne "TopMetal2"} {
                        continue
                    }
                    set x [expr {([$box xMin] + [$box xMax]) / 2 - $origin_x}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2 - $origin_y}]
                    if {$x < 0 || $y < 0 || $x > [$bounds getDX] || $y > [$bounds getDY]} {
                        continue
                    }
                    set on_pin 0
                    foreach pin_box $boxes {
                        lassign $pin_box x0 y0 x1 y1
                        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                            set on_pin 1
                        }
                    }
                    if {!$on_pin} {
                        fail "TopVia2 array at ([um [$box xMin]] [um [$box yMin]]) lies over [$inst getName] off its $pin_name pins"
                    }
                    lappend points "TopMetal1,[um $x],[um $y]"
                }
            }
            if {[llength $points] == 0} {
                fail "no TopVia2 array joins [$inst getName]/$pin_name"
            }
            set stream [open $out/skua_lane.[$inst getName].$pin_name.points w]
            puts $stream [join $points \n]
            close $stream
            puts "supply points: [$inst getName] $pin_name [llength $points]"
        }
        lappend names [$inst getName]
    }
    set stream [open $out/skua_lane.copies w]
    puts $stream [join $names \n]
    close $stream
}

# NET SHAPES
# Wires and via arrays of a routed net, each as
#   {wire LAYER x0 y0 x1 y1 WIDTH} or {via CUT_LAYER x0 y0 x1 y1 CUTS BOTTOM TOP}
# in database units. A wire's width is its smaller side. A piece narrower
# than its layer's minimum width is a patch that the router laid over a
# wire, and is kept as {patch ...} to join the wires but not judged alone.
proc net_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set cuts 0
            foreach part [$via getBoxes] {
                if {[[$part getTechLayer] getType] eq "CUT"} {
                    incr cuts
                    set cut_layer [[$part getTechLayer] getName]
                }
            }
            lappend shapes [list via $cut_layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $cuts \
                [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layer [$shape getTechLayer]
            set width [expr {min([$shape getDX], [$shape getDY])}]
            set minimum [expr {[$layer getMinWidth] > 0 ? [$layer getMinWidth] : [$layer getWidth]}]
            lappend shapes [list [expr {$width < $minimum ? "patch" : "wire"}] [$layer getName] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $width]
        }
    }
    return $shapes
}

proc touch {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# metal layers a shape reaches
proc shape_layers {shape} {
    if {[lindex $shape 0] eq "via"} {
        return [lrange $shape 7 8]
    }
    return [list [lindex $shape 1]]
}

proc joined {a b} {
    if {![touch [lrange $a 2 5] [lrange $b 2 5]]} {
        return 0
    }
    foreach layer [shape_layers $a] {
        if {$layer in [shape_layers $b]} {
            return 1
        }
    }
    return 0
}

# Pins of the net as {pin layers box capacitance driver}; capacitance in
# farads from the slow Liberty, box in database units. An output port
# carries the load that the constraints set on it, which is what the timer
# counts beyond the cells' pins.
proc net_pins {net sta_net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set layers {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL"} {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
        set box [$iterm getBBox]
        set sta_pin [sta::db_to_sta_pin $iterm]
        set port [$sta_pin liberty_port]
        set farads 0.0
        if {$port ne "NULL"} {
            set farads [expr {max([$port capacitance rise max], [$port capacitance fall max])}]
        }
        lappend pins [list [get_full_name $sta_pin] [lsort -unique $layers] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $farads [$iterm isOutputSignal]]
    }
    set cell_farads 0.0
    foreach pin $pins {
        set cell_farads [expr {$cell_farads + [lindex $pin 3]}]
    }
    set port_farads [expr {max(0.0, [$sta_net pin_capacitance [sta::cmd_scene] max] - $cell_farads)}]
    foreach bterm [$net getBTerms] {
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins [list [$bterm getName] [list [[$box getTechLayer] getName]] \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [expr {$input ? 0.0 : $port_farads}] $input]
                set port_farads 0.0
            }
        }
    }
    return $pins
}

# Current of every wire and via array of a net: each carries the charge of
# the wire and pins downstream of it, seen from the driver, at the given
# rate of rising edges per second. The net's extracted wire capacitance is
# spread over its wires by their layers' area and edge capacitance. A piece
# that the walk from the driver does not reach is counted at the whole net's
# current, and so is every piece of a net with a pin that touches none.
proc net_currents {net sta_net rate} {
    global supply_volts tech
    set wire_farads [$sta_net wire_capacitance [sta::cmd_scene] max]
    set shapes [net_shapes $net]
    set count [llength $shapes]
    if {$count == 0} {
        return [list {} 0 0]
    }
    for {set index 0} {$index < $count} {incr index} {
        set neighbours($index) {}
    }
    for {set a 0} {$a < $count} {incr a} {
        for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
            if {[joined [lindex $shapes $a] [lindex $shapes $b]]} {
                lappend neighbours($a) $b
                lappend neighbours($b) $a
            }
        }
    }

    # wire capacitance
    set weights {}
    set weight_sum 0.0
    foreach shape $shapes {
        set weight 0.0
        if {[lindex $shape 0] ne "via"} {
            lassign $shape kind layer_name x0 y0 x1 y1 width
            set layer [$tech findLayer $layer_name]
            set length [expr {double(max($x1 - $x0, $y1 - $y0)) / $::units}]
            set weight [expr {[$layer getCapacitance] * $length * $width / $::units + 2 * [$layer getEdgeCapacitance] * $length}]
        }
        lappend weights $weight
        set weight_sum [expr {$weight_sum + $weight}]
    }
    if {$weight_sum <= 0} {
        return [list {} 0 0]
    }

    # pins and the pieces they touch
    set roots {}
    set sinks {}
    set pin_farads 0.0
    foreach pin [net_pins $net $sta_net] {
        lassign $pin name layers box farads driver
        set touched {}
        for {set index 0} {$index < $count} {incr index} {
            set shape [lindex $shapes $index]
            set on_layer 0
            foreach layer [shape_layers $shape] {
                if {$layer in $layers} {
                    set on_layer 1
                }
            }
            if {$on_layer && [touch $box [lrange $shape 2 5]]} {
                lappend touched $index
            }
        }
        if {$driver} {
            lappend roots {*}$touched
        } else {
            lappend sinks [list $touched $farads]
            set pin_farads [expr {$pin_farads + $farads}]
        }
    }
    set net_farads [expr {$wire_farads + $pin_farads}]
    if {[llength $roots] == 0} {
        return [list {} $count $count]
    }

    # walk from the driver
    set order {}
    foreach root [lsort -unique $roots] {
        set depth($root) 0
        lappend order $root
    }
    for {set position 0} {$position < [llength $order]} {incr position} {
        set index [lindex $order $position]
        foreach other $neighbours($index) {
            if {![info exists depth($other)]} {
                set depth($other) [expr {$depth($index) + 1}]
                set parent($other) $index
                lappend order $other
            }
        }
    }
    for {set index 0} {$index < $count} {incr index} {
        set below($index) [expr {$wire_farads * [lindex $weights $index] / $weight_sum}]
    }
    set loose_pins 0
    foreach sink $sinks {
        lassign $sink touched farads
        set deepest -1
        foreach index $touched {
            if {[info exists depth($index)] && ($deepest < 0 || $depth($index) > $depth($deepest))} {
                set deepest $index
            }
        }
        if {$deepest < 0} {
            incr loose_pins
        } else {
            set below($deepest) [expr {$below($deepest) + $farads}]
        }
    }
    foreach index [lreverse $order] {
        if {[info exists parent($index)]} {
            set below($parent($index)) [expr {$below($parent($index)) + $below($index)}]
        }
    }

    set result {}
    set unreached 0
    for {set index 0} {$index < $count} {incr index} {
        set farads $below($index)
        if {![info exists depth($index)] || $loose_pins > 0} {
            set farads $net_farads
            if {![info exists depth($index)]} {
                incr unreached
            }
        }
        lappend result [list [lindex $shapes $index] [expr {$farads * $supply_volts * $rate}]]
    }
    return [list $result $unreached $loose_pins]
}

# CLOCK AND SIGNAL NETS
# A clock net is one whose driver carries a clock in the functional mode; it
# is charged once a period of its fastest clock, gated or not. The other
# nets are ranked by their driver's transition density, and each of the
# most active is charged at half that density.
set clock_nets {}
set signal_nets {}
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] in {POWER GROUND}} {
        continue
    }
    set driver ""
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        }
    }
    if {$driver eq ""} {
        foreach bterm [$db_net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driver [get_ports [$bterm getName]]
            }
        }
    }
    if {$driver eq ""} {
        continue
    }
    set clocks [get_property $driver clocks]
    if {[llength $clocks] > 0} {
        set frequency 0.0
        set names {}
        foreach clock $clocks {
            set frequency [expr {max($frequency, 1e9 / [get_property $clock period])}]
            lappend names [get_name $clock]
        }
        lappend clock_nets [list $db_net $net [join [lsort -unique $names] +] $frequency]
    } else {
        set density [lindex [get_property $driver activity] 0]
        if {[string is double -strict $density] && $density > 0} {
            lappend signal_nets [list $db_net $net $density [$net capacitance [sta::cmd_scene] max]]
        }
    }
}
if {[llength $clock_nets] == 0} {
    fail "no net carries a clock in $level"
}
set signal_nets [lrange [lsort -real -decreasing -index 2 [lsort -real -decreasing -index 3 $signal_nets]] 0 [expr {$signal_count - 1}]]

set stream [open $out/$level.nets.csv.part w]
puts $stream "kind,net,clock,rate_per_s,shape,layer,width_um,cuts,current_a,x_um,y_um"
set faults {}
set pieces 0
foreach {kind nets} [list clock $clock_nets signal $signal_nets] {
    foreach entry $nets {
        if {$kind eq "clock"} {
            lassign $entry db_net net clock rate
        } else {
            lassign $entry db_net net density
            set clock -
            set rate [expr {$density / 2}]
        }
        if {[$db_net getWire] eq "NULL"} {
            if {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]] > 1} {
                lappend faults "[$db_net getName] is not routed"
            }
            continue
        }
        lassign [net_currents $db_net $net $rate] rows unreached loose_pins
        if {[llength $rows] == 0} {
            lappend faults "no driver or no wire found on [$db_net getName]"
            continue
        }
        if {$unreached > 0 || $loose_pins > 0} {
            puts "note: [$db_net getName] has $unreached pieces off the walk from its driver and $loose_pins pins off its wires, counted at the whole net's current"
        }
        foreach row $rows {
            lassign $row shape amperes
            lassign $shape shape_kind layer x0 y0 x1 y1 size
            set x [um [expr {($x0 + $x1) / 2}]]
            set y [um [expr {($y0 + $y1) / 2}]]
            if {$shape_kind ne "via"} {
                puts $stream [join [list $kind [$db_net getName] $clock [format %.6g $rate] $shape_kind $layer [um $size] "" [format %.6e $amperes] $x $y] ,]
            } else {
                puts $stream [join [list $kind [$db_net getName] $clock [format %.6g $rate] via $layer "" $size [format %.6e $amperes] $x $y] ,]
            }
            incr pieces
        }
    }
}
close $stream
if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 9] {
        puts "  $fault"
    }
    fail "[llength $faults] nets without a current"
}
file rename -force $out/$level.nets.csv.part $out/$level.nets.csv

set summary [format "%s: %.3f mW at %.2f V, %d clock nets and %d signal nets in %d pieces" \
    $level [expr {$total * 1e3}] $supply_volts [llength $clock_nets] [llength $signal_nets] $pieces]
puts "pass $check: $summary"
