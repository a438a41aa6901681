set check slack_table
source [file join [file dirname [info script]] views.tcl]
require_env {LEVEL DEF CORNER MODE SPEF REPORT FLOW_HOME}

set level $::env(LEVEL)
set role $::env(CORNER)
set mode $::env(MODE)

# VIEWS AND LAYOUT
# The cells come from the flow platform's Liberty, the one the sign-off run
# times with. The kit's own copy is a later revision whose pin capacitance
# ranges give larger late and smaller early loads, so it reads both setup
# and hold tighter than sign-off.
set partition_lef [expr {[info exists ::env(PARTITION_LEF)] ? $::env(PARTITION_LEF) : ""}]
set partition_lib [expr {[info exists ::env(PARTITION_LIB)] ? $::env(PARTITION_LIB) : ""}]
if {$level eq "skua_ldm" && ($partition_lef eq "" || $partition_lib eq "")} {
    fail "the top needs PARTITION_LEF and PARTITION_LIB"
}
read_lefs $partition_lef
lassign [dict get $corner_names $role] cells memories
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
require_file $cell_lib "cell library"
read_liberty $cell_lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$memories.lib
}
if {$partition_lib ne ""} {
    require_file $partition_lib "partition timing view"
    read_liberty $partition_lib
}
require_file $::env(DEF) "layout"
read_def $::env(DEF)
if {[read_parasitics $::env(SPEF)]} {
    check_annotation
}
read_mode $level $mode

# CHECKS
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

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
# The SDC's own derates, as the sign-off run times them: cells 1.11 late
# (5% variation and 6% aging) and 0.95 early, nets 1.05 and 0.95. For hold
# the capture clock is then 5 to 11% late.
# Output ports read lower than in the sign-off run. Against a reference
# register, the timing engine takes that register's early arrival for setup
# and its late one for hold, with credit for the shared tree, where the
# sign-off timer takes the late one for setup and the early one for hold.
set aged [list [slack max] [negative_total max] [slack min] [negative_total min]]

# PORTS INTO THE PARTITIONS
# Hold from the phase and ADC inputs, which enter the partitions' registers
# and rest on the balance of the two levels' trees. The phase inputs carry
# a delay cell at the top and must keep this margin.
set phase_hold_limit 0.05
proc port_hold {pattern} {
    set paths [find_timing_paths -from [get_ports $pattern] -path_delay min]
    if {[llength $paths] == 0} {
        fail "no hold path from $pattern in $::mode at $::role"
    }
    return [get_property [lindex $paths 0] slack]
}
set port_groups {}
if {$level eq "skua_ldm"} {
    set port_groups {phase phase_* adc adc_*}
}
set port_aged {}
foreach {group pattern} $port_groups {
    dict set port_aged $group [port_hold $pattern]
}

# FRESH
# Variation alone, 1.05 late and 0.95 early on cells and nets. Each derate
# is set again, so that none of the SDC's stays in force.
foreach {side factor} {-late 1.05 -early 0.95} {
    set_timing_derate $side -cell_delay $factor
    set_timing_derate $side -net_delay $factor
}
set fresh [list [slack max] [negative_total max] [slack min] [negative_total min]]
set port_rows {}
set port_short {}
foreach {group pattern} $port_groups {
    set hold_fresh [port_hold $pattern]
    set hold_aged [dict get $port_aged $group]
    lappend port_rows [join [list $level $mode [corner_name $role] $group \
        [format %.3f $hold_fresh] [format %.3f $hold_aged]] ,]
    if {$group eq "phase" && min($hold_fresh, $hold_aged) < $phase_hold_limit} {
        lappend port_short [format "phase inputs' hold %.3f fresh, %.3f aged, under %.2f ns" \
            $hold_fresh $hold_aged $phase_hold_limit]
    }
}
set stream [open [file rootname $::env(REPORT)].ports w]
foreach port_row $port_rows {
    puts $stream $port_row
}
close $stream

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
if {[llength $port_short]} {
    fail "$summary; [join $port_short {; }]"
}
puts "pass $check: $summary"
