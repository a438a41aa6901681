set check current_density_grid
source [file join [file dirname [info script]] views.tcl]
require_env {LEVEL DEF NET POWER SOURCES OUT}

set level $::env(LEVEL)
set net_name $::env(NET)
set out $::env(OUT)
set supply_volts 1.08                   ;# slow_1p08V_125C

# LAYOUT
set partition_lef [expr {[info exists ::env(PARTITION_LEF)] ? $::env(PARTITION_LEF) : ""}]
if {$level eq "skua_ldm" && $partition_lef eq ""} {
    fail "the top needs PARTITION_LEF"
}
read_lefs $partition_lef
require_file $::env(DEF) "layout"
read_def $::env(DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
    fail "$net_name is not a supply net of $level"
}
set volts [expr {[$net getSigType] eq "POWER" ? $supply_volts : 0.0}]

proc um {dbu} {
    return [format %.4f [expr {double($dbu) / $::units}]]
}

# INSTANCE POWER
# Every instance takes its power from the scale step, the load run's figure
# raised to the sign-off power where that is the larger. A row that names no
# instance, or an instance without a row, fails.
require_file $::env(POWER) "instance power"
set stream [open $::env(POWER)]
gets $stream header
if {$header ne "instance\tcell\tpower_w"} {
    fail "unexpected header in $::env(POWER): $header"
}
set rows 0
set total_power 0.0
while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
        fail "cannot read line [expr {$rows + 2}] of $::env(POWER): $line"
    }
    lassign $fields name cell power
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "$::env(POWER) names $name, which is not in the layout"
    }
    set_pdnsim_inst_power -inst $name -power $power
    set total_power [expr {$total_power + $power}]
    incr rows
}
close $stream
if {$rows != [llength [$block getInsts]]} {
    fail "$rows power rows for [llength [$block getInsts]] instances"
}
foreach other [$block getNets] {
    switch [$other getSigType] {
        POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $supply_volts }
        GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }
}

# GRID SHAPES
set wires {}
set vias {}
set top_level 0
foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia]} {
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            set cuts 0
            set cut_layer ""
            foreach part [$via getBoxes] {
                if {[[$part getTechLayer] getType] eq "CUT"} {
                    incr cuts
                    set cut_layer [[$part getTechLayer] getName]
                }
            }
            if {$cuts == 0} {
                fail "via [$via getName] at ([um [$box xMin]] [um [$box yMin]]) has no cut"
            }
            lappend vias [list $cut_layer [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cuts]
            set top_level [expr {max($top_level, [[$via getTopLayer] getRoutingLevel])}]
        } else {
            set layer [$box getTechLayer]
            lappend wires [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
        }
    }
}
if {[llength $wires] == 0} {
    fail "$net_name has no special wiring in $level"
}
set top_layer [[[ord::get_db_tech] findRoutingLayer $top_level] getName]

# SOURCES
# Each supply point is a square as wide as the strap under it, on the net's
# highest layer, which is where the solver places sources.
require_file $::env(SOURCES) "supply points"
set stream [open $::env(SOURCES)]
set sources {}
while {[gets $stream line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]] || ![string is double -strict [lindex $fields 2]]} {
        fail "cannot read supply point '$line' in $::env(SOURCES)"
    }
    lassign $fields layer x y
    if {$layer ne $top_layer} {
        fail "supply point ($x $y) is on $layer, the highest layer of $net_name is $top_layer"
    }
    set px [expr {round($x * $units)}]
    set py [expr {round($y * $units)}]
    set size 0
    foreach wire $wires {
        lassign $wire wire_layer x0 y0 x1 y1
        if {$wire_layer eq $layer && $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
            set size [expr {max($size, min($x1 - $x0, $y1 - $y0))}]
        }
    }
    if {$size == 0} {
        fail "no $layer strap of $net_name under the supply point ($x $y)"
    }
    lappend sources [list $x $y [um $size]]
}
close $stream
if {[llength $sources] == 0} {
    fail "no supply point in $::env(SOURCES)"
}
set stream [open $out.vsrc w]
foreach source $sources {
    puts $stream [join [concat $source $volts] ,]
}
close $stream

# SOLVE
file delete -force $out.em.csv
set start [clock milliseconds]
analyze_power_grid -net $net_name -vsrc $out.vsrc -enable_em -em_outfile $out.em.csv
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
require_file $out.em.csv "segment currents"

# SHAPE LIST
# The solver's segments carry no width or cut count, so the shapes under
# them go to a list beside its output. Its first line gives the level, net,
# supply volts, watts and highest layer. Pins are the bounding boxes of the
# cells' and macros' own supply pins.
set stream [open $out.shapes.tsv.part w]
puts $stream [join [list "# $level" $net_name $supply_volts [format %.6e $total_power] $top_layer] \t]
foreach source $sources {
    puts $stream [join [concat source $source] \t]
}
foreach wire $wires {
    lassign $wire layer x0 y0 x1 y1
    puts $stream [join [list wire $layer [um $x0] [um $y0] [um $x1] [um $y1]] \t]
}
foreach via $vias {
    lassign $via cut_layer bottom top x0 y0 x1 y1 cuts
    puts $stream [join [list via $cut_layer $bottom $top [um $x0] [um $y0] [um $x1] [um $y1] $cuts] \t]
}
foreach pin [$net getITerms] {
    set box [$pin getBBox]
    puts $stream [join [list pin [[$pin getInst] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
}
close $stream
file rename -force $out.shapes.tsv.part $out.shapes.tsv

set summary [format "%s: %d instances, %.3f mW, %d supply points on %s, %d wires, %d via arrays, solved in %.1f s" \
    [file tail $out] $rows [expr {$total_power * 1e3}] [llength $sources] $top_layer [llength $wires] [llength $vias] $seconds]
puts "pass $check: $summary"
