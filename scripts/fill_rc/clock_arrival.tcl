set check clock_arrival
source [file join [file dirname [info script]] .. checks views.tcl]
require_env {TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF CORNER MODE REPORT}

set role $::env(CORNER)
set mode $::env(MODE)
set partitions {u_lane0 u_lane1 u_lane2 u_lane3}

# FLAT DESIGN
read_lefs
read_liberties $role
foreach netlist [list $::env(TOP_NETLIST) $::env(LANE_NETLIST)] {
    require_file $netlist "netlist"
    read_verilog $netlist
}
if {[catch {link_design -hier skua_ldm} message]} {
    fail "link_design skua_ldm: $message"
}
read_spef_file $::env(TOP_SPEF)
foreach partition $partitions {
    read_spef_file $::env(LANE_SPEF) -path $partition
}
check_annotation
read_mode skua_ldm $mode

# INSERTION DELAY
# Late arrival of each clock's rising edge at the registers' clock pins,
# mean and largest, for the top's own registers and the partitions'.
set stream [open $::env(REPORT) w]
foreach clock {clk_core clk_link} {
    set arrivals {top {} partitions {}}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        sta::with_output_to_variable text {report_arrival -digits 4 $pin}
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            continue
        }
        set side [expr {[string match u_lane* [get_full_name $pin]] ? "partitions" : "top"}]
        dict lappend arrivals $side $late
    }
    foreach side {top partitions} {
        set values [dict get $arrivals $side]
        if {[llength $values] == 0} {
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $stream [format "%s %s %s %s registers %d mean %.4f max %.4f" $mode $role $clock $side \
            [llength $values] $mean [lindex [lsort -real $values] end]]
    }
}
close $stream
puts "pass $check: $::env(REPORT)"
