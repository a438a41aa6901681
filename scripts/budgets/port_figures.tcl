set check port_figures
source [file join $::env(PROJECT) scripts/checks/views.tcl]
require_env {LEVEL LANE_NETLIST LANE_SPEF REPORT}

set ports {adc_hg adc_lg phase_rf phase_bucket rst_core_n upd_grant hist_armed op_addr op_charge op_kind op_valid
    cfg_valid cfg_write cfg_addr cfg_wdata scan_in
    stream_word stream_valid upd_valid upd_bin upd_charge clear_done rd_count rd_sum rd_valid cfg_rvalid cfg_rdata scan_out}

# DESIGN
# LEVEL=flat links the top with four partitions, LEVEL=lane the partition
# alone with its own SDC.
set role [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set early [expr {[info exists ::env(EDGE)] && $::env(EDGE) eq "early"}]
read_lefs
read_liberties $role
if {$::env(LEVEL) eq "flat"} {
    require_env {TOP_NETLIST TOP_SPEF}
    set partitions {u_lane0 u_lane1 u_lane2 u_lane3}
    read_verilog $::env(TOP_NETLIST)
    read_verilog $::env(LANE_NETLIST)
    if {[catch {link_design -hier skua_ldm} message]} {
        fail "link_design skua_ldm: $message"
    }
    read_spef_file $::env(TOP_SPEF)
    foreach partition $partitions {
        read_spef_file $::env(LANE_SPEF) -path $partition
    }
    check_annotation
    read_mode skua_ldm $mode
} else {
    set partitions {""}
    read_verilog $::env(LANE_NETLIST)
    if {[catch {link_design skua_lane} message]} {
        fail "link_design skua_lane: $message"
    }
    read_spef_file $::env(LANE_SPEF)
    check_annotation
    if {[info exists ::env(LANE_SDC)]} {
        # a scratch copy of the partition's SDC, with every minimum at 0
        require_file $::env(LANE_SDC) "constraints"
        set ::clock_tree_built 1
        read_sdc $::env(LANE_SDC)
        set_propagated_clock [all_clocks]
    } else {
        read_mode skua_lane $mode
    }
}
set period [get_property [get_clocks clk_core] period]

# EDGE=early gives the earliest arrival for the minimum input delays,
# FRESH=1 the variation alone in place of the aged derates.
if {[info exists ::env(FRESH)] && $::env(FRESH)} {
    foreach {side factor} {-late 1.05 -early 0.95} {
        set_timing_derate $side -cell_delay $factor
        set_timing_derate $side -net_delay $factor
    }
}

# CLOCK REFERENCE
# Mean of early and late clk_core arrival over each partition's registers,
# macros left out, as at_mean_arrival counts it.
set means {}
foreach pin [all_registers -clock_pins -rise_clock clk_core -edge_triggered] {
    set name [get_full_name $pin]
    set partition ""
    if {$partitions ne {""} && ![regexp {^(u_lane\d)/} $name -> partition]} {
        continue
    }
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
        continue
    }
    sta::with_output_to_variable text {report_arrival -digits 4 $pin}
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        continue
    }
    dict lappend means $partition [expr {($early + $late) / 2.0}]
}

# late arrival (inputs) or early required time (outputs) of clk_core data
proc clocked_time {command pin} {
    sta::with_output_to_variable text {$command -digits 4 $pin}
    if {![regexp {\(clk_core \^\) r ([-0-9.]+|---):([-0-9.]+|---) f ([-0-9.]+|---):([-0-9.]+|---)} $text -> rise_min rise_max fall_min fall_max]} {
        return ""
    }
    if {$::early && $command eq "report_arrival"} {
        set values [lsearch -all -inline -not -exact [list $rise_min $fall_min] ---]
        return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
    }
    set values [lsearch -all -inline -not -exact [list $rise_max $fall_max] ---]
    if {![llength $values]} {
        return ""
    }
    return [expr {$command eq "report_arrival" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

# PINS
# Each port bit is read at the leaf pins inside the partition: the loads of
# an input, the driver of an output.
set stream [open $::env(REPORT) w]
puts $stream "level,partition,port,leaf,kind,time_ns,reference_ns,period_ns"
foreach partition $partitions {
    if {![dict exists $means $partition]} {
        fail "no clk_core arrival at the registers of '$partition'"
    }
    set values [dict get $means $partition]
    set reference [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set prefix [expr {$partition eq "" ? "" : "$partition/"}]
    foreach port $ports {
        set nets [get_nets -quiet "$prefix$port"]
        if {![llength $nets]} {
            set nets [get_nets -quiet "$prefix$port\\\[*\\\]"]
        }
        if {![llength $nets]} {
            fail "no net $prefix$port"
        }
        foreach net $nets {
            foreach pin [get_pins -quiet -of_objects $net] {
                set name [get_full_name $pin]
                if {[string first / [string range $name [string length $prefix] end]] < 0} {
                    continue
                }
                set direction [get_property $pin direction]
                if {$direction eq "input"} {
                    set time [clocked_time report_arrival $pin]
                    set kind load
                } else {
                    set time [clocked_time report_required $pin]
                    set kind driver
                }
                puts $stream [format "%s,%s,%s,%s,%s,%s,%.4f,%g" $::env(LEVEL) $partition $port \
                    [string range $name [string length $prefix] end] $kind \
                    [expr {$time eq "" ? "" : $time}] $reference $period]
            }
        }
    }
}
close $stream
puts "pass $check: $::env(LEVEL) $mode at $period ns, [corner_name $role][expr {$early ? ", earliest" : ""}], [file tail $::env(REPORT)] written"
