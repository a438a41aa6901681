set check slack_table
source [file join [file dirname [info script]] views.tcl]
require_env {LEVEL DEF CORNER MODE SPEF REPORT}

set level $::env(LEVEL)
set role $::env(CORNER)
set mode $::env(MODE)
set fresh_late 1.05                     ;# cells without the 6% of aging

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

proc slack {side} {
    set value [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    if {$value > 1e20} {
        fail "no $side path is timed in $::mode at $::role"
    }
    return $value
}

proc negative_total {side} {
    return [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
}

# AGED
# The sign-off SDC's derates: cells late 1.11 and early 0.95, which also
# makes the capture clock at least 4% late for hold.
set aged [list [slack max] [negative_total max] [slack min] [negative_total min]]

# FRESH
set_timing_derate -late -cell_delay $fresh_late
set fresh [list [slack max] [negative_total max] [slack min] [negative_total min]]

set row [join [concat [list $level $mode [corner_name $role]] \
    [lmap value [concat [lrange $fresh 0 1] [lrange $aged 0 1] [lrange $fresh 2 3] [lrange $aged 2 3]] {format %.3f $value}]] ,]
set stream [open $::env(REPORT) w]
puts $stream $row
close $stream

lassign $fresh setup_fresh - hold_fresh -
lassign $aged setup_aged - hold_aged -
set summary [format "%s %s %s: setup %.3f fresh, %.3f aged; hold %.3f fresh, %.3f aged" \
    $level $mode $role $setup_fresh $setup_aged $hold_fresh $hold_aged]
if {min($setup_fresh, $setup_aged, $hold_fresh, $hold_aged) < 0} {
    fail $summary
}
puts "pass $check: $summary"
