set check xfifo_reset
source [file join [file dirname [info script]] views.tcl]
require_env {DEF CORNER MODE SPEF REPORT FLOW_HOME PARTITION_LEF PARTITION_LIB}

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

# A shorter clock, for the check's own failing case
if {[info exists ::env(CLOCK_PERIOD)] && $::env(CLOCK_PERIOD) ne ""} {
    create_clock -name clk_core -period $::env(CLOCK_PERIOD) [get_ports clk_core]
}

# LAUNCH
# The synchronizer's second flop drives the core sides' reset. A link reset
# clears them just after its clock edge, so the clear must reach every flop
# and, through each flop's output, every register that samples it, within
# the cycle.
set launch [get_cells {u_reset_control.u_core_xfifo_sync.q$_DFF_PP0_}]
if {[llength $launch] != 1} {
    fail "found [llength $launch] flops for the crossing reset's synchronizer output, not 1"
}
set clock_pin [get_pins -of_objects $launch -filter "lib_pin_name == CLK"]

# Reset pins that the launch reaches, from their recovery checks while the
# clear arcs are off, then the paths through them once the arcs are on.
set cleared {}
foreach path [find_timing_paths -from $clock_pin -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint lib_pin_name] eq "RESET_B"} {
        lappend cleared $endpoint
    }
}
set inside {}
foreach pin $cleared {
    dict set inside [get_full_name [get_cells -of_objects $pin]] 1
}
if {[llength $cleared] < 100} {
    fail "the crossing reset reaches [llength $cleared] reset pins, fewer than the core sides hold"
}
set paths_off [find_timing_paths -from $clock_pin -through $cleared -path_delay max -group_path_count 1]
if {[llength $paths_off] != 0} {
    foreach path $paths_off {
        if {[get_property [get_property $path endpoint] lib_pin_name] ne "RESET_B"} {
            fail "a path through a reset pin is timed before the clear arcs are enabled"
        }
    }
}
set ::sta_preset_clear_arcs_enabled 1

# A clock gate whose registers are all under the reset clocks nothing that
# can take a value while it is asserted. The gate of a gated register
# stands beside its registers in the hierarchy, behind its own clock tree.
proc gates_inside {gate} {
    set name [get_full_name $gate]
    if {![regsub {\.u_clock_gate\.u_cell$} $name "" group]} {
        return 0
    }
    set registers [get_cells -quiet [string map {[ \\[ ] \\]} $group].q*]
    if {[llength $registers] == 0} {
        return 0
    }
    foreach register $registers {
        if {![dict exists $::inside [get_full_name $register]]} {
            return 0
        }
    }
    return 1
}

proc through_clear {side} {
    set paths [find_timing_paths -from $::clock_pin -through $::cleared -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    set count 0
    foreach path $paths {
        set endpoint [get_property $path endpoint]
        if {[get_property $endpoint lib_pin_name] eq "RESET_B"} {
            continue
        }
        # Registers under the same reset hold their reset value at the next
        # edge, and the link side reads the core sides' words only behind its
        # synchronized pointers, while its own port is closed.
        set cell [get_cells -of_objects $endpoint]
        if {[dict exists $::inside [get_full_name $cell]]} {
            continue
        }
        if {[get_property $endpoint lib_pin_name] eq "GATE" && [gates_inside $cell]} {
            continue
        }
        set clock [get_property $path endpoint_clock]
        if {$clock eq "" || [get_full_name $clock] ne "clk_core"} {
            continue
        }
        incr count
        set slack [get_property $path slack]
        lappend ::endpoints_$side [list $slack [get_full_name $endpoint]]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name $endpoint]]
        }
    }
    if {$count == 0} {
        fail "no $side path through the crossing reset's clear in $::mode at $::role"
    }
    return [list {*}$worst $count]
}

# AGED, THEN FRESH
set aged [list [through_clear max] [through_clear min]]
foreach {side factor} {-late 1.05 -early 0.95} {
    set_timing_derate $side -cell_delay $factor
    set_timing_derate $side -net_delay $factor
}
set fresh [list [through_clear max] [through_clear min]]

foreach side {max min} {
    foreach entry [lrange [lsort -real -index 0 [set ::endpoints_$side]] 0 9] {
        puts [format "%s %.3f %s" $side {*}$entry]
    }
}

set stream [open $::env(REPORT) w]
foreach label {setup hold} value_aged $aged value_fresh $fresh {
    puts $stream [join [list $mode [corner_name $role] $label [lindex $value_fresh 2] \
        [format %.3f [lindex $value_fresh 0]] [format %.3f [lindex $value_aged 0]]] ,]
}
close $stream

set summary [format "%s %s: %d reset pins; through them setup %.3f ns aged to %s (%d endpoints), hold %.3f ns aged to %s" \
    $mode $role [llength $cleared] [lindex $aged 0 0] [lindex $aged 0 1] [lindex $aged 0 2] \
    [lindex $aged 1 0] [lindex $aged 1 1]]
foreach value [list {*}$aged {*}$fresh] {
    if {[lindex $value 0] < 0} {
        fail $summary
    }
}
puts "pass $check: $summary"
