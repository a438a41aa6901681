set check clock_slew
source [file join [file dirname [info script]] views.tcl]
require_env {LEVEL DEF CORNER MODE SPEF REPORT}

set limit 0.4                           ;# ns, clock transition of every tree pin
set level $::env(LEVEL)
set role $::env(CORNER)
set mode $::env(MODE)

# VIEWS AND LAYOUT
set partition_lef [expr {[info exists ::env(PARTITION_LEF)] ? $::env(PARTITION_LEF) : ""}]
set partition_lib [expr {[info exists ::env(PARTITION_LIB)] ? $::env(PARTITION_LIB) : ""}]
if {$level eq "skua_ldm" && ($partition_lef eq "" || $partition_lib eq "")} {
    fail "the top needs PARTITION_LEF and PARTITION_LIB"
}
read_lefs $partition_lef
read_liberties $role $partition_lib
require_file $::env(DEF) "layout"
read_def $::env(DEF)
if {[read_parasitics $::env(SPEF)]} {
    check_annotation
}
read_mode $level $mode

# CLOCK TREE PINS
# A pin belongs to a tree when a clock arrives on it as a clock: the buffers,
# inverters, gates and muxes of the tree, and the clock pins of registers,
# SRAMs and partitions.
set tree_pins {}
foreach pin [concat [get_ports *] [get_pins -hierarchical *]] {
    if {[llength [get_property $pin clocks]] > 0} {
        lappend tree_pins $pin
    }
}
if {[llength $tree_pins] == 0} {
    fail "no pin carries a clock in $mode at $role"
}

set worst 0.0
set worst_pin ""
set over {}
foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        fail "no slew at [get_full_name $pin]"
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
        lappend over [list $slew [get_full_name $pin]]
    }
}

# REPORT
set stream [open $::env(REPORT) w]
puts $stream "# $level $mode $role, [llength $tree_pins] clock tree pins, limit $limit ns"
foreach entry [lsort -real -decreasing -index 0 $over] {
    puts $stream [format "over %.3f %s" {*}$entry]
}
puts $stream [format "worst %.3f %s" $worst $worst_pin]
close $stream

set summary [format "%s %s %s: %d pins, worst %.3f ns at %s, %d over %.1f ns" \
    $level $mode $role [llength $tree_pins] $worst $worst_pin [llength $over] $limit]
if {[llength $over] > 0} {
    fail $summary
}
puts "pass $check: $summary"
