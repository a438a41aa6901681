set check flat_timing
source [file join [file dirname [info script]] views.tcl]
require_env {TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF CORNER MODE REPORT}

set role $::env(CORNER)
set mode $::env(MODE)
set partitions {u_lane0 u_lane1 u_lane2 u_lane3}

# NETLISTS
# The partition is linked in as its own netlist, so its paths are timed
# through, not by its timing view.
read_lefs
read_liberties $role
foreach netlist [list $::env(TOP_NETLIST) $::env(LANE_NETLIST)] {
    require_file $netlist "netlist"
    read_verilog $netlist
}
if {[catch {link_design -hier skua_ldm} message]} {
    fail "link_design skua_ldm: $message"
}
foreach partition $partitions {
    if {[get_cells -quiet $partition] eq ""} {
        fail "no partition instance $partition in the top's netlist"
    }
}

# PARASITICS
# One file for the top's own nets, and the partition's file for each copy.
require_file $::env(TOP_SPEF) "parasitics of the top"
require_file $::env(LANE_SPEF) "parasitics of the partition"
read_spef_file $::env(TOP_SPEF)
foreach partition $partitions {
    read_spef_file $::env(LANE_SPEF) -path $partition
}
check_annotation
read_mode skua_ldm $mode

# SLACK
proc slack {side} {
    set value [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    if {$value > 1e20} {
        fail "no $side path is timed in $::mode at $::role"
    }
    return $value
}

set setup [slack max]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [slack min]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

set stream [open $::env(REPORT) w]
puts $stream [format "# flat skua_ldm with four skua_lane netlists, %s at %s" $mode [corner_name $role]]
puts $stream [format "setup wns %.3f tns %.3f" $setup $total]
puts $stream [format "hold wns %.3f tns %.3f" $hold $hold_total]
foreach side {max min} {
    sta::with_output_to_variable text {report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3}
    puts $stream $text
}
close $stream

set summary [format "%s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $mode $role $setup $total $hold $hold_total]
if {$setup < 0 || $hold < 0} {
    fail $summary
}
puts "pass $check: $summary"
