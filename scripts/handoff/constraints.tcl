# Needs fail and require_file from the checks' views.tcl.

set port_clocks [dict create]
set derates_read {}
set constants_read [dict create]
set exceptions_left_out {}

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

# A Liberty cell keeps only the false paths that start at its inputs. The
# other exceptions are recorded and left out, so that the check compares
# timing that the model can hold.
proc model_exception {command arguments} {
    if {$command eq "set_false_path" && "-to" ni $arguments && "-through" ni $arguments} {
        set_false_path_kept {*}$arguments
        return
    }
    set words [list $command]
    foreach argument $arguments {
        if {[string match -* $argument] || [string is double -strict $argument]} {
            lappend words $argument
        } else {
            lappend words "{[join [lmap object $argument {object_name $object}]]}"
        }
    }
    lappend ::exceptions_left_out [join $words]
}

proc object_name {object} {
    foreach command {get_full_name get_name} {
        if {![catch {$command $object} name]} {
            return $name
        }
    }
    return $object
}

# Reads an SDC with the named commands left out. With port_delays named,
# the clock of each port delay is recorded and the delay is not set. With
# model_exceptions named, only false paths from inputs are set. Derates
# and case values are set and recorded. A name that matches nothing fails,
# because the timer only warns about it.
proc read_constraints_without {sdc left_out} {
    require_file $sdc "constraints"
    set replaced {set_timing_derate set_case_analysis}
    foreach command $left_out {
        switch -- $command {
            port_delays {
                lappend replaced set_input_delay set_output_delay
            }
            model_exceptions {
                lappend replaced set_false_path set_max_delay set_min_delay set_multicycle_path
            }
            default {
                lappend replaced $command
            }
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
            set_case_analysis {
                proc set_case_analysis {value objects} {
                    foreach object $objects {
                        dict set ::constants_read [get_full_name $object] $value
                    }
                    set_case_analysis_kept $value $objects
                }
            }
            set_input_delay - set_output_delay {
                proc $command {args} { record_port_clock {*}$args }
            }
            set_false_path - set_max_delay - set_min_delay - set_multicycle_path {
                proc $command {args} "model_exception $command \$args"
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
