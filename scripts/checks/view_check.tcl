set check view_check
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] .. handoff constraints.tcl]
require_env {SIDE CORNER SDC NETLIST TABLE}

set side $::env(SIDE)
set role $::env(CORNER)
set name [corner_name $role]
set design skua_lane
set ports [module_ports $::env(NETLIST) $design]

# Every bit of the netlist's ports, by direction.
set bits {}
foreach port $ports {
    lassign $port direction range base
    if {[regexp {^\[(\d+):(\d+)\]$} $range -> high low]} {
        set step [expr {$high >= $low ? -1 : 1}]
        for {set bit $high} {$bit != $low + $step} {incr bit $step} {
            dict set bits "$base\[$bit\]" $direction
        }
    } else {
        dict set bits $base $direction
    }
}

proc library_header {path} {
    require_file $path "Liberty"
    set stream [open $path]
    set head [read $stream 8192]
    close $stream
    set found {}
    foreach {key pattern} {
        library     {library\s*\(\s*"?([^")\s]+)"?\s*\)}
        voltage     {nom_voltage\s*:\s*([-0-9.]+)\s*;}
        temperature {nom_temperature\s*:\s*([-0-9.]+)\s*;}
    } {
        if {![regexp $pattern $head -> value]} {
            fail "no $key in the head of $path"
        }
        dict set found $key $value
    }
    return $found
}

# DESIGN
# The flat side times the sign-off netlist on its extraction, and gives the
# view's expected library name and the conditions of the corner's cells. The
# view side wraps the view in a module with the netlist's ports, which must
# be exactly the view's.
if {$side eq "flat"} {
    require_env {SPEF}
    read_liberties $role
    read_verilog $::env(NETLIST)
    if {[catch {link_design $design} message]} {
        fail "link_design $design: $message"
    }
    read_spef_file $::env(SPEF)
    check_annotation
    set library [library_header $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$name.lib]
    dict set library library [expr {[info exists ::env(LIBRARY)] ? $::env(LIBRARY) : "${design}_$role"}]
} elseif {$side eq "view"} {
    require_env {VIEW}
    set library [library_header $::env(VIEW)]
    if {[catch {read_liberty $::env(VIEW)} message]} {
        fail "read_liberty $::env(VIEW): $message"
    }
    if {[get_lib_cells -quiet [dict get $library library]/$design] eq ""} {
        fail "$::env(VIEW) has no cell $design"
    }

    set wrapper [file join [file dirname $::env(TABLE)] ${design}_view_$role.v]
    set stream [open $wrapper w]
    puts $stream "module ${design}_view ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
        lassign $port direction range base
        puts $stream "  $direction $range $base;"
    }
    puts $stream "  $design u_view ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    if {[catch {link_design ${design}_view} message]} {
        fail "link_design ${design}_view: $message"
    }
    set pins {}
    foreach pin [get_pins -of_objects [get_cells u_view]] {
        lappend pins [get_name $pin]
    }
    foreach bit [dict keys $bits] {
        if {$bit ni $pins} {
            fail "port $bit of the netlist is not in $::env(VIEW)"
        }
    }
    # Some writers list the supplies as plain input pins, which the netlist
    # does not have.
    foreach pin $pins {
        if {$pin in {VDD VSS}} {
            puts "supply pin $pin of the view left out"
        } elseif {![dict exists $bits $pin]} {
            fail "pin $pin of $::env(VIEW) is not a port of the netlist"
        }
    }
} else {
    fail "SIDE is $side, not flat or view"
}
foreach bit [dict keys $bits] {
    if {[get_ports -quiet $bit] eq ""} {
        fail "port $bit is missing from the linked design"
    }
}

# CONSTRAINTS
# The func SDC as the views were written: no driving cells, the derates
# kept, propagated clocks. Exceptions that a Liberty cell cannot hold are
# left out on both sides and listed, as in the hand-off model check: the
# view's setup arc at lane_id takes the clock latency that the SDC's
# set_max_delay -ignore_clock_latency denies it. Each port then gets a delay
# of 0 on its clock and the uncertainty is 0, so that a port's slack gives
# the view's quantity: setup and hold at an input (recovery and removal
# where it ends at a clear) and the latest and earliest clock to output at
# an output.
set ::clock_tree_built 0
read_constraints_without $::env(SDC) {set_driving_cell port_delays model_exceptions}
foreach exception $exceptions_left_out {
    puts "left out: $exception"
}
if {[llength $derates_read] == 0} {
    fail "$::env(SDC) sets no derates"
}
if {[dict size $port_clocks] == 0} {
    fail "$::env(SDC) gives no port a delay"
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set clock_ports {}
foreach clock $clocks {
    foreach source [get_property [get_clocks $clock] sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs {}
set outputs {}
foreach bit [lsort -dictionary [dict keys $bits]] {
    if {$bit in $clock_ports} {
        continue
    }
    switch -- [dict get $bits $bit] {
        input {lappend inputs [get_ports $bit]}
        output {lappend outputs [get_ports $bit]}
        default {fail "$bit is neither an input nor an output"}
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

# The far end of the worst path on the flat side: the endpoint from an
# input, the startpoint to an output.
proc far_end {port path_side} {
    if {$::side ne "flat"} {
        return -
    }
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $direction $port -path_delay $path_side]
    if {[llength $paths] == 0} {
        return -
    }
    set end [get_property [lindex $paths 0] [expr {$direction eq "-from" ? "endpoint" : "startpoint"}]]
    return [get_full_name $end]
}

# Outputs that an input reaches through cells alone, without a register.
proc combinational_outputs {port} {
    set found {}
    foreach pin [get_fanout -from $port -endpoints_only] {
        set name [get_full_name $pin]
        if {[get_ports -quiet $name] ne "" && [get_property [get_ports $name] direction] eq "output"} {
            lappend found $name
        }
    }
    return [lsort -unique $found]
}

# PORT TIMING
# Inputs are timed with the outputs free and outputs with the inputs free,
# so that an arc straight through does not mix into either. The arcs
# through are timed with both.
proc port_rows {ports clock period} {
    set rows {}
    foreach port $ports {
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
    return $rows
}

set rows {}
set pairs {}
foreach clock $clocks {
    set period [get_property [get_clocks $clock] period]
    set_input_delay 0 -clock $clock $inputs
    lappend rows {*}[port_rows $inputs $clock $period]
    unset_input_delay -clock $clock $inputs

    set_output_delay 0 -clock $clock $outputs
    lappend rows {*}[port_rows $outputs $clock $period]

    set_input_delay 0 -clock $clock $inputs
    foreach port $inputs {
        foreach output [combinational_outputs $port] {
            set pair "[get_full_name $port]>$output"
            lappend pairs $pair
            foreach {kind path_side} {combinational_max max combinational_min min} {
                set paths [find_timing_paths -from $port -to [get_ports $output] -path_delay $path_side]
                if {[llength $paths] == 0} {
                    set value untimed
                } else {
                    set value [format %.4f [get_property [lindex $paths 0] arrival]]
                }
                lappend rows [join [list $kind $pair $clock $value -] "\t"]
            }
        }
    }
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
}

set stream [open $::env(TABLE) w]
puts $stream "# $side $role"
puts $stream "# library: [dict get $library library] [dict get $library voltage] [dict get $library temperature]"
puts $stream "# clocks: [join $clocks]"
puts $stream "# clock ports: [join [lsort $clock_ports]]"
puts $stream "# constant: [join [lmap {port value} [lsort -stride 2 $constants_read] {format %s=%s $port $value}]]"
puts $stream "# combinational: [join [lsort -unique $pairs]]"
foreach exception $exceptions_left_out {
    puts $stream "# left out: $exception"
}
puts $stream [join $rows "\n"]
puts $stream "# end [llength $rows]"
close $stream
puts "pass $check: $side $role, [llength $rows] values of [expr {[llength $inputs] + [llength $outputs]}] ports on [llength $clocks] clocks, [llength [lsort -unique $pairs]] combinational arcs"
