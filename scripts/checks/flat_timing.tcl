set check flat_timing
source [file join [file dirname [info script]] views.tcl]
require_env {TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF CORNER MODE REPORT}

set role $::env(CORNER)
set mode $::env(MODE)
set partitions {u_lane0 u_lane1 u_lane2 u_lane3}
set balance_limit 0.20                  ;# ns between the levels' mean clock arrivals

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

# AGED
# The sign-off SDC's derates.
set setup [slack max]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [slack min]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set stream [open $::env(REPORT) w]
puts $stream [format "# flat skua_ldm with four skua_lane netlists, %s at %s" $mode [corner_name $role]]
puts $stream [format "aged setup wns %.3f tns %.3f" $setup $total]
puts $stream [format "aged hold wns %.3f tns %.3f" $hold $hold_total]
foreach side {max min} {
    sta::with_output_to_variable text {report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3}
    puts $stream $text
}

# CLOCK BALANCE
# Mean arrival of clk_core, midway between early and late, at the top's own
# registers and at the partitions' registers. The top's registers behind a
# clock gate, inside a gated register of the RTL, are also averaged apart.
set gated_pattern {\.u_(entry|bin|word|rd_word|cfg_request|cfg_response)\.q}
set means {top {} partitions {} gated {} free {}}
foreach pin [all_registers -clock_pins -rise_clock clk_core -edge_triggered] {
    sta::with_output_to_variable text {report_arrival -digits 4 $pin}
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        continue
    }
    set name [get_full_name $pin]
    set side [expr {[string match u_lane* $name] ? "partitions" : "top"}]
    dict lappend means $side [expr {($early + $late) / 2.0}]
    if {$side eq "top"} {
        dict lappend means [expr {[regexp $gated_pattern $name] ? "gated" : "free"}] [expr {($early + $late) / 2.0}]
    }
}
foreach side {top partitions} {
    set values [dict get $means $side]
    if {[llength $values] == 0} {
        fail "no clk_core arrival at the $side registers"
    }
    set mean_$side [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set balance [expr {$mean_partitions - $mean_top}]
foreach group {gated free} {
    set values [dict get $means $group]
    set mean_$group [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}]
}
puts $stream [format "clock balance of the top: %d gated registers at %.3f ns, %d free registers at %.3f ns" \
    [llength [dict get $means gated]] $mean_gated [llength [dict get $means free]] $mean_free]
puts $stream [format "clock balance: %d top registers at %.3f ns, %d partition registers at %.3f ns, partitions later by %.3f ns" \
    [llength [dict get $means top]] $mean_top [llength [dict get $means partitions]] $mean_partitions $balance]

# FRESH
# Variation alone, 1.05 late and 0.95 early on cells and nets.
foreach {side factor} {-late 1.05 -early 0.95} {
    set_timing_derate $side -cell_delay $factor
    set_timing_derate $side -net_delay $factor
}
set fresh_setup [slack max]
set fresh_hold [slack min]
puts $stream [format "fresh setup wns %.3f tns %.3f" $fresh_setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $stream [format "fresh hold wns %.3f tns %.3f" $fresh_hold [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $stream

set summary [format "%s %s: aged setup %.3f TNS %.3f, hold %.3f TNS %.3f; fresh setup %.3f, hold %.3f; partitions' registers later by %.3f ns" \
    $mode $role $setup $total $hold $hold_total $fresh_setup $fresh_hold $balance]
if {min($setup, $hold, $fresh_setup, $fresh_hold) < 0 || abs($balance) > $balance_limit} {
    fail $summary
}
puts "pass $check: $summary"
