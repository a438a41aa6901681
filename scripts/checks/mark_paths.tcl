set check mark_paths
source [file join [file dirname [info script]] views.tcl]
require_env {DEF CORNER MODE SPEF REPORT FLOW_HOME PARTITION_LEF PARTITION_LIB ECO_NETS}

set role $::env(CORNER)
set mode $::env(MODE)

# VIEWS AND LAYOUT
read_lefs $::env(PARTITION_LEF)
lassign [dict get $corner_names $role] cells memories
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
require_file $cell_lib "cell library"
read_liberty $cell_lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$memories.lib
}
require_file $::env(PARTITION_LIB) "partition timing view"
read_liberty $::env(PARTITION_LIB)
require_file $::env(DEF) "layout"
read_def $::env(DEF)
if {[read_parasitics $::env(SPEF)]} {
    check_annotation
}
read_mode skua_ldm $mode

# ENDPOINTS
# The D pins of the four fb_word<i>[31] registers and the ports that they
# drive, and the mask registers that the ECO taps.
set registers {}
foreach cell [get_cells u_stream_out.fb_word*] {
    if {[string match {*\[31\]*} [get_full_name $cell]]} {
        lappend registers $cell
    }
}
if {[llength $registers] != 4} {
    fail "found [llength $registers] fb_word registers of bit 31, not 4"
}
set d_pins {}
foreach cell $registers {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            lappend d_pins $pin
        }
    }
}
set masks [get_cells u_core_regs.lane_mask*]
if {[llength $masks] != 4 || [llength $d_pins] != 4} {
    fail "found [llength $masks] lane_mask registers and [llength $d_pins] D pins, not 4 and 4"
}

proc worst {side label args} {
    set paths [find_timing_paths {*}$args -path_delay $side]
    if {[llength $paths] == 0} {
        fail "no $side path $label in $::mode at $::role"
    }
    return [get_property [lindex $paths 0] slack]
}

proc slacks {} {
    set ports [get_ports {fb_word*[31]}]
    return [list \
        [worst max "to the registers" -to $::d_pins] [worst min "to the registers" -to $::d_pins] \
        [worst max "from lane_mask" -from $::masks -to $::d_pins] [worst min "from lane_mask" -from $::masks -to $::d_pins] \
        [worst max "to the ports" -to $ports] [worst min "to the ports" -to $ports]]
}

# AGED, THEN FRESH
# The SDC's derates first, as the sign-off run times them, then variation
# alone.
set aged [slacks]
foreach {side factor} {-late 1.05 -early 0.95} {
    set_timing_derate $side -cell_delay $factor
    set_timing_derate $side -net_delay $factor
}
set fresh [slacks]

# TRANSITION
# Every net that the edits changed, tapped nets included, at its pins,
# against the 0.8 ns limit on data. The ECO's tie nets are left out.
require_file $::env(ECO_NETS) "list of the ECO's nets"
set stream [open $::env(ECO_NETS)]
set names [lsearch -all -inline -not [split [read $stream] \n] {}]
close $stream
set transition 0.0
set worst_net ""
set measured 0
foreach name $names {
    if {[string match spare_c*_tie_* $name]} {
        continue
    }
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $net] != 1} {
        fail "net $name of the ECO is not in the layout"
    }
    incr measured
    foreach pin [get_pins -of_objects $net] {
        set value [get_property $pin slew_max]
        if {![string is double -strict $value]} {
            fail "no slew at [get_full_name $pin]"
        }
        if {$value > $transition} {
            set transition $value
            set worst_net $name
        }
    }
}
if {$measured == 0} {
    fail "no net of the ECO in $::env(ECO_NETS)"
}

set labels {register_setup register_hold mask_setup mask_hold port_setup port_hold}
set stream [open $::env(REPORT) w]
foreach label $labels value_aged $aged value_fresh $fresh {
    puts $stream [join [list $mode [corner_name $role] $label [format %.3f $value_fresh] [format %.3f $value_aged]] ,]
}
puts $stream [join [list $mode [corner_name $role] eco_transition [format %.3f $transition] [format %.3f $transition]] ,]
close $stream

set least [tcl::mathfunc::min {*}$aged {*}$fresh]
set summary [format "%s %s: fb_word*\[31\] setup %.3f aged, hold %.3f aged; from lane_mask setup %.3f aged; transition %.3f ns on %s, worst of %d ECO nets" \
    $mode $role [lindex $aged 0] [lindex $aged 1] [lindex $aged 2] $transition $worst_net $measured]
if {$least < 0 || $transition > 0.8} {
    fail $summary
}
puts "pass $check: $summary"
