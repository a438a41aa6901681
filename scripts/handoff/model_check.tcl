set check handoff_model_check
source [file join [file dirname [info script]] .. checks views.tcl]
source [file join [file dirname [info script]] constraints.tcl]
require_env {SIDE MODE CORNER SDC TABLE}

set side $::env(SIDE)
set mode $::env(MODE)
set role $::env(CORNER)
set partitions {u_lane0 u_lane1 u_lane2 u_lane3}

# DESIGN
# The flat side links the top's netlist with the partition's and reads the
# sign-off parasitics for each. The model side wraps the top's timing model
# in a module with the same ports.
if {$side eq "flat"} {
    require_env {TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF}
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
        if {[get_cells -quiet $partition] eq ""} {
            fail "no partition instance $partition in the top's netlist"
        }
        read_spef_file $::env(LANE_SPEF) -path $partition
    }
    check_annotation
} elseif {$side eq "model"} {
    require_env {MODEL NETLIST}
    read_liberties $role
    require_file $::env(MODEL) "timing model"
    set stream [open $::env(MODEL)]
    set head [read $stream 4096]
    close $stream
    if {![regexp {library\s*\(\s*"?([^")]+)"?\s*\)} $head -> library] || $library ne "skua_ldm_${mode}_$role"} {
        fail "$::env(MODEL) is not the $mode model at $role (library [expr {[info exists library] ? $library : {not found}}])"
    }
    read_liberty $::env(MODEL)
    set ports [module_ports $::env(NETLIST) skua_ldm]
    set wrapper [file join [file dirname $::env(TABLE)] skua_ldm_model_${mode}_$role.v]
    set stream [open $wrapper w]
    puts $stream "module skua_ldm_model ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
        lassign $port direction range name
        puts $stream "  $direction $range $name;"
    }
    puts $stream "  skua_ldm u_model ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    if {[catch {link_design skua_ldm_model} message]} {
        fail "link_design skua_ldm_model: $message"
    }
} else {
    fail "SIDE is $side, not flat or model"
}

# PORT TIMING
# The mode's SDC without its driving cells, its port delays and the
# exceptions that a model cannot hold. The clocks are false paths to each
# other, and each is timed alone: every port other than a clock gets a delay
# of 0 on it, with no uncertainty, so that the slack of a port gives the
# model's quantity on that clock. These are setup and hold at an input
# (recovery and removal where it ends at a clear), and the latest and
# earliest clock to output at an output.
set ::clock_tree_built 0
read_constraints_without $::env(SDC) {set_driving_cell port_delays model_exceptions}
foreach exception $exceptions_left_out {
    puts "left out: $exception"
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
if {[dict size $port_clocks] == 0} {
    fail "$::env(SDC) gives no port a delay"
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set clock_ports {}
foreach clock $clocks {
    foreach source [get_property [get_clocks $clock] sources] {
        lappend clock_ports [get_full_name $source]
    }
    foreach other $clocks {
        if {$other ne $clock} {
            set_false_path -from [get_clocks $clock] -to [get_clocks $other]
        }
    }
}
set inputs {}
set outputs {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    switch -- [get_property $port direction] {
        input {lappend inputs $port}
        output {lappend outputs $port}
        default {fail "$name is neither an input nor an output"}
    }
}
dict for {name clocks_of_port} $port_clocks {
    if {$name in $clock_ports} {
        fail "clock port $name has a port delay in $::env(SDC)"
    }
}

proc port_value {port property} {
    set value [get_property $port $property]
    if {![string is double -strict $value]} {
        fail "$property of [get_full_name $port] is '$value'"
    }
    if {abs($value) > 1e20} {
        return untimed
    }
    return $value
}

# The flat side also names the far end of the worst path: the endpoint from
# an input, the startpoint to an output.
proc far_end {port side} {
    if {$::side ne "flat"} {
        return -
    }
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $direction $port -path_delay $side]
    if {[llength $paths] == 0} {
        return -
    }
    set end [get_property [lindex $paths 0] [expr {$direction eq "-from" ? "endpoint" : "startpoint"}]]
    return [get_full_name $end]
}

set rows {}
foreach clock $clocks {
    set period [get_property [get_clocks $clock] period]
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    foreach port [concat $inputs $outputs] {
        set late [port_value $port slack_max]
        set early [port_value $port slack_min]
        if {[get_property $port direction] eq "input"} {
            set kinds [list setup [expr {$late eq "untimed" ? $late : $period - $late}] max \
                hold [expr {$early eq "untimed" ? $early : -$early}] min]
        } else {
            set kinds [list clock_to_output_max [expr {$late eq "untimed" ? $late : $period - $late}] max \
                clock_to_output_min $early min]
        }
        foreach {kind value path_side} $kinds {
            if {$value ne "untimed"} {
                set value [format %.4f $value]
                set at [far_end $port $path_side]
            } else {
                set at -
            }
            lappend rows [join [list $kind [get_full_name $port] $clock $value $at] "\t"]
        }
    }
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
}

set stream [open $::env(TABLE) w]
puts $stream "# $side $mode $role"
puts $stream "# clocks: [join $clocks]"
puts $stream "# clock ports: [join [lsort $clock_ports]]"
puts $stream "# constant: [join [lmap {name value} [lsort -stride 2 $constants_read] {format %s=%s $name $value}]]"
foreach exception $exceptions_left_out {
    puts $stream "# left out: $exception"
}
puts $stream [join $rows "\n"]
puts $stream "# end [llength $rows]"
close $stream
puts "pass $check: $side $mode $role, [llength $rows] values of [expr {[llength $inputs] + [llength $outputs]}] ports on [llength $clocks] clocks"
