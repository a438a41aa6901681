set check path_classes
source [file join [file dirname [info script]] views.tcl]
require_env {LEVEL DEF CORNER REPORT}

set level $::env(LEVEL)
set role $::env(CORNER)
set target 0.20                         ;# ns of aged setup at the slow corner, every class

# LAYOUT AND VIEWS
set partition_lef [expr {[info exists ::env(PARTITION_LEF)] ? $::env(PARTITION_LEF) : ""}]
set partition_lib [expr {[info exists ::env(PARTITION_LIB)] ? $::env(PARTITION_LIB) : ""}]
if {$level eq "skua_ldm" && ($partition_lef eq "" || $partition_lib eq "")} {
    fail "the top needs PARTITION_LEF and PARTITION_LIB"
}
read_lefs $partition_lef
read_liberties $role $partition_lib
require_file $::env(DEF) "layout"
read_def $::env(DEF)
set spef [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne "" ? $::env(SPEF) : "placement"}]
read_parasitics $spef
read_mode $level func

# CLASSES
# Each class is a set of endpoints or startpoints; its figure is the worst
# setup and hold slack of the paths that it names, in this corner. A
# register class ends at the D pins alone, apart from the reset's recovery.
proc data_pins {pattern} {
    set found {}
    foreach pin [all_registers -data_pins] {
        set name [get_full_name $pin]
        if {[string match $pattern $name] && [string match */D $name]} {
            lappend found $pin
        }
    }
    if {[llength $found] == 0} {
        fail "no register data pin matches $pattern"
    }
    return $found
}

proc gate_pins {pattern} {
    set found {}
    foreach cell [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" $pattern] {
        lappend found [get_pins [get_full_name $cell]/GATE]
    }
    return $found
}

proc worst {side args} {
    set paths [find_timing_paths -path_delay $side {*}$args -group_path_count 1]
    if {[llength $paths] == 0} {
        return {"" ""}
    }
    set path [lindex $paths 0]
    return [list [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

set classes {}
proc class {name args} {
    lappend ::classes [list $name $args]
}

if {$level eq "skua_lane"} {
    class "west inputs adc" -from [get_ports {adc_hg* adc_lg*}]
    class "west inputs phase" -from [get_ports {phase_rf* phase_bucket*}]
    class "east inputs" -from [get_ports {upd_grant hist_armed op_* cfg_valid cfg_write cfg_addr* cfg_wdata* scan_in*}]
    class "reset" -from [get_ports rst_core_n]
    class "east outputs" -to [get_ports {stream_* upd_valid upd_bin* upd_charge* clear_done rd_* cfg_rvalid cfg_rdata*}]
    class "combiner" -to [data_pins u_lane_combiner.*]
    class "bank accumulate" -to [data_pins u_bank*.result_*]
    foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
        set name [get_full_name $cell]
        set bank [regsub {\.u_macro$} $name ""]
        class "sram read $bank" -from [get_pins $name/A_DOUT*]
        class "sram inputs $bank" -to [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
    }
} else {
    class "phase inputs" -from [get_ports {phase_rf* phase_bucket*}]
    class "adc inputs" -from [get_ports {adc_hg* adc_lg*}]
    class "bank queues" -to [concat [data_pins u_xbar_alloc.gen_bank*.gen_entry*] \
        [gate_pins u_xbar_alloc.gen_bank*.gen_entry*]]
    class "into partitions" -to [get_pins -of_objects [get_cells u_lane*] -filter "direction == input"]
    class "from partitions" -from [get_pins -of_objects [get_cells u_lane*] -filter "direction == output"]
}

# REPORT
set stream [open $::env(REPORT) w]
puts $stream [format "# %s at %s, aged, %s, parasitics %s" $level [corner_name $role] \
    [expr {$::clock_tree_built ? "clocks propagated" : "clocks ideal"}] $spef]
puts $stream "class\tsetup\tsetup endpoint\thold\thold endpoint"
set thin {}
foreach entry $classes {
    lassign $entry name options
    lassign [worst max {*}$options] setup setup_end
    lassign [worst min {*}$options] hold hold_end
    if {$setup eq "" && $hold eq ""} {
        fail "class $name times no path"
    }
    puts $stream [join [list $name $setup $setup_end $hold $hold_end] \t]
    puts [format "class %s: setup %s, hold %s" $name $setup $hold]
    if {$role eq "slow" && $setup ne "" && $setup < $target} {
        lappend thin "$name $setup"
    }
}
set all_setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set all_hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $stream [join [list "all paths" $all_setup "" $all_hold ""] \t]

# SRAM CLOCKS
# The advance is the mean clock arrival, midway between early and late, at
# the registers that take an SRAM's read data, less the arrival at its A_CLK.
if {$level eq "skua_lane" && $::clock_tree_built} {
    puts $stream "sram\ttap\tadvance"
    foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
        set name [get_full_name $cell]
        set registers [get_cells -of_objects [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only]]
        set sum 0.0
        set count 0
        foreach pin [get_pins -of_objects $registers -filter "direction == input && is_clock"] {
            sta::with_output_to_variable text {report_arrival -digits 4 $pin}
            if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                set sum [expr {$sum + ($early + $late) / 2.0}]
                incr count
            }
        }
        sta::with_output_to_variable text {report_arrival -digits 4 [get_pins $name/A_CLK]}
        if {$count == 0 || ![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            fail "no clock arrival at $name or its read registers"
        }
        set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name/A_CLK]] \
            -filter "direction == output"]]
        set tap [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]]
        set advance [expr {$sum / $count - ($early + $late) / 2.0}]
        puts $stream [format "%s\t%s\t%.3f" $name $tap $advance]
        puts [format "sram clock %s: tap %s, advance %.3f ns" $name $tap $advance]
    }
}
close $stream

set summary "$level $role: [llength $classes] classes, worst setup $all_setup, hold $all_hold"
if {[llength $thin] > 0} {
    fail "$summary; under $target ns of setup: [join $thin {, }]"
}
puts "pass $check: $summary"
