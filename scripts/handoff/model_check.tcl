set check handoff_model_check
source [file join [file dirname [info script]] .. checks views.tcl]
source [file join [file dirname [info script]] constraints.tcl]
require_env {SIDE CORNER SDC TABLE}

set side $::env(SIDE)
set role $::env(CORNER)
set partitions {u_lane0 u_lane1 u_lane2 u_lane3}

# DESIGN
# The flat side links the top's netlist with the partition's and reads the
# sign-off parasitics for each. The model side wraps the top's timing model
# in a module with the same ports.
proc module_ports {netlist module} {
    require_file $netlist "netlist"
    set stream [open $netlist]
    set header ""
    while {[gets $stream line] >= 0} {
        append header $line "\n"
        if {[string match "*;*" $line] && [string match "module $module *" $header]} {
            break
        }
    }
    set declarations {}
    while {[gets $stream line] >= 0} {
        set line [string trim $line]
        if {$line eq ""} {
            break
        }
        if {![regexp {^(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*);$} $line -> direction range name]} {
            close $stream
            fail "cannot read the port declaration '$line' of $module in $netlist"
        }
        lappend declarations [list $direction [string trim $range] $name]
    }
    close $stream
    if {![regexp "^module $module \\(" $header] || [llength $declarations] == 0} {
        fail "no ports of module $module at the head of $netlist"
    }
    return $declarations
}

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
    read_liberty $::env(MODEL)
    set ports [module_ports $::env(NETLIST) skua_ldm]
    set wrapper [file join [file dirname $::env(TABLE)] skua_ldm_model_$role.v]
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
# The mode's SDC without its driving cells and port delays. Each port that
# had a delay gets 0 on the same clock, and the uncertainty is set to 0, so
# that its slack gives the model's quantity: setup and hold at an input, the
# latest and earliest clock to output at an output.
set ::clock_tree_built 0
read_constraints_without $::env(SDC) {set_driving_cell port_delays}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
if {[dict size $port_clocks] == 0} {
    fail "$::env(SDC) gives no port a delay"
}
dict for {name clocks} $port_clocks {
    if {[llength $clocks] != 1} {
        fail "$name has delays on several clocks ([join $clocks {, }])"
    }
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock [lindex $clocks 0] $port
    } else {
        set_output_delay 0 -clock [lindex $clocks 0] $port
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

set stream [open $::env(TABLE) w]
puts $stream "# $side $role"
set rows 0
dict for {name clocks} $port_clocks {
    set clock [lindex $clocks 0]
    set period [get_property [get_clocks $clock] period]
    set port [get_ports $name]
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
        puts $stream [join [list $kind $name $clock $value $at] "\t"]
        incr rows
    }
}
set left_out {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {![dict exists $port_clocks [get_full_name $port]]} {
        lappend left_out [get_full_name $port]
    }
}
puts $stream "# no port delay: [join [lsort $left_out] { }]"
puts $stream "# end $rows"
close $stream
puts "pass $check: $side $role, $rows values of [dict size $port_clocks] ports"
