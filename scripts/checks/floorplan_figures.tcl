set check floorplan_figures
source [file join [file dirname [info script]] views.tcl]
require_env {DEF PARTITION_LEF PARTITION_DEF REPORT}

set max_channel 80.0                    ;# um between stacked partitions
set aspect_target 1.5                   ;# die width over height
set aspect_tolerance 0.1
set utilization_target 52.0             ;# percent, routed partition
set max_utilization 55.0

read_lefs $::env(PARTITION_LEF)
require_file $::env(DEF) "top layout"
require_file $::env(PARTITION_DEF) "partition layout"
read_def $::env(DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc microns {dbu} {
    return [expr {double($dbu) / $::units}]
}

proc is_filler {master} {
    return [regexp {^sg13g2_(fill|decap)_} $master]
}

# PARTITION UTILIZATION
# The routed partition is read as text, since one session holds one layout:
# the masters of its components by their LEF size, over the rows' extent.
proc partition_utilization {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> scale]} {
        fail "no UNITS in $path"
    }
    if {![regexp {\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS} $text -> count body]} {
        fail "no COMPONENTS section in $path"
    }
    set db [ord::get_db]
    set cells 0.0
    set macros 0.0
    set found 0
    foreach {- name master} [regexp -all -inline {\n\s*-\s+(\S+)\s+(\S+)} $body] {
        incr found
        if {[is_filler $master]} {
            continue
        }
        set cell [$db findMaster $master]
        if {$cell eq "NULL"} {
            fail "master $master of $name in $path is in no LEF"
        }
        set area [expr {double([$cell getWidth]) * [$cell getHeight] / $::units / $::units}]
        if {[$cell isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    if {$found != $count} {
        fail "read $found of $count components in $path"
    }
    set rows [regexp -all -inline {\nROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $text]
    if {[llength $rows] == 0} {
        fail "no ROW in $path"
    }
    set x0 inf
    set y0 inf
    set x1 -inf
    set y1 -inf
    foreach {- site x y columns lines step_x step_y} $rows {
        set height [site_height $site]
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x + $columns * $step_x)}]
        set y1 [expr {max($y1, $y + ($lines - 1) * $step_y + $height * $scale)}]
    }
    set core [expr {($x1 - $x0) * ($y1 - $y0) / double($scale) / $scale}]
    return [list $cells $macros $core [expr {100.0 * ($cells + $macros) / $core}]]
}

proc site_height {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL"} {
            return [expr {double([$site getHeight]) / $::units}]
        }
    }
    fail "site $name is in no LEF"
}

lassign [partition_utilization $::env(PARTITION_DEF)] cells macros core utilization

# PARTITIONS AND CHANNELS
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "skua_lane"} {
        set box [$inst getBBox]
        lappend partitions [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$inst getName]]
    }
}
if {[llength $partitions] != 4} {
    fail "[llength $partitions] partitions placed, four expected"
}
set partitions [lsort -integer -index 0 $partitions]
set channels {}
for {set index 1} {$index < [llength $partitions]} {incr index} {
    lassign [lindex $partitions [expr {$index - 1}]] - south_top south_left south_right south
    lassign [lindex $partitions $index] north_bottom - north_left north_right north
    if {$north_left >= $south_right || $south_left >= $north_right} {
        fail "$south and $north are not stacked"
    }
    lappend channels [list $south $north [microns [expr {$north_bottom - $south_top}]]]
}

# DIE
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {$width / $height}]

# REPORT
set faults {}
set stream [open $::env(REPORT) w]
puts $stream [format "die %.2f x %.2f um, %.3f mm2, aspect %.3f (%.1f +- %.1f)" \
    $width $height [expr {$width * $height / 1e6}] $aspect $aspect_target $aspect_tolerance]
if {abs($aspect - $aspect_target) > $aspect_tolerance} {
    lappend faults [format "aspect %.3f" $aspect]
}
foreach entry [lsort -index 4 $partitions] {
    lassign $entry y0 y1 x0 x1 name
    puts $stream [format "partition %s at (%.2f %.2f) to (%.2f %.2f), utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2, target %.0f%%, at most %.0f%%)" \
        $name [microns $x0] [microns $y0] [microns $x1] [microns $y1] $utilization $cells $macros $core \
        $utilization_target $max_utilization]
}
if {$utilization > $max_utilization} {
    lappend faults [format "partition utilization %.1f%%" $utilization]
}
foreach entry $channels {
    lassign $entry south north gap
    puts $stream [format "channel %s to %s %.2f um (at most %.0f)" $south $north $gap $max_channel]
    if {$gap > $max_channel || $gap < 0} {
        lappend faults [format "channel %s to %s %.2f um" $south $north $gap]
    }
}
close $stream

set stream [open $::env(REPORT)]
puts -nonewline [read $stream]
close $stream
if {[llength $faults] > 0} {
    fail [join $faults {, }]
}
puts "pass $check: channels, aspect and utilization within their limits"
