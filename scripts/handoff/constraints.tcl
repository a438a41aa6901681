# Needs fail and require_file from the checks' views.tcl.

set port_clocks [dict create]
set derates_read {}

proc record_port_clock {args} {
    set at [lsearch -exact $args -clock]
    if {$at < 0} {
        fail "a port delay without -clock: $args"
    }
    set clock [lindex $args $at+1]
    foreach port [lindex $args end] {
        set name [get_full_name $port]
        if {![dict exists $::port_clocks $name] || $clock ni [dict get $::port_clocks $name]} {
            dict lappend ::port_clocks $name $clock
        }
    }
}

# Reads an SDC with the named commands left out. With port_delays named,
# the clock of each port delay is recorded and the delay is not set.
# Derates are set and recorded. A name that matches nothing fails, because
# the timer only warns about it.
proc read_constraints_without {sdc left_out} {
    require_file $sdc "constraints"
    set replaced {set_timing_derate}
    foreach command $left_out {
        if {$command eq "port_delays"} {
            lappend replaced set_input_delay set_output_delay
        } else {
            lappend replaced $command
        }
    }
    foreach command $replaced {
        rename $command ${command}_kept
        switch -- $command {
            set_timing_derate {
                proc set_timing_derate {args} {
                    lappend ::derates_read [join $args]
                    set_timing_derate_kept {*}$args
                }
            }
            set_input_delay - set_output_delay {
                proc $command {args} { record_port_clock {*}$args }
            }
            default {
                proc $command {args} {}
            }
        }
    }

    utl::redirectStringBegin
    set failed [catch {read_sdc $sdc} message]
    set text [utl::redirectStringEnd]
    puts -nonewline $text

    foreach command $replaced {
        rename $command ""
        rename ${command}_kept $command
    }
    if {$failed} {
        fail "read_sdc $sdc: $message"
    }
    set findings [regexp -all -inline -line {^.*(?:not found|matches nothing|no valid objects|no such).*$} $text]
    if {[llength $findings] > 0} {
        fail "[llength $findings] names in $sdc match nothing, first: [lindex $findings 0]"
    }
}
