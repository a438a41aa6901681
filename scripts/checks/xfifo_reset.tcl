set check reset_clear
source [file join [file dirname [info script]] views.tcl]
require_env {LAUNCH DEF CORNER MODE SPEF REPORT FLOW_HOME PARTITION_LEF PARTITION_LIB}

# Each launch is the output flop of a synchronizer that samples rst_link_n
# as data, with the clock it clears in and the other clock.
set launches {
    core {check xfifo_reset clock clk_core other clk_link flop {u_reset_control.u_core_xfifo_sync.q$_DFF_*}}
    link {check link_reset  clock clk_link other clk_core flop {u_reset_control.u_link_reset_sync.q$_DFF_*}}
}
if {![dict exists $launches $::env(LAUNCH)]} {
    fail "unknown launch $::env(LAUNCH) (core or link)"
}
dict with launches $::env(LAUNCH) {}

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
    create_clock -name $clock -period $::env(CLOCK_PERIOD) [get_ports $clock]
    if {$::clock_tree_built} {
        set_propagated_clock [get_clocks $clock]
    }
}

# LINK RESET ALONE
# rst_core_n is held high. The acknowledge's clear reaches the core reset
# request, and through it the whole core domain, only while rst_core_n is
# low, and a core reset clears that domain at once by design.
set_case_analysis 1 [get_ports rst_core_n]

# LAUNCH
set problems {}
set launch [get_cells -quiet $flop]
if {[llength $launch] != 1} {
    fail "found [llength $launch] flops for $flop, not 1"
}
set clock_pin [get_pins -of_objects $launch -filter "lib_pin_name == CLK"]
set launch_clear [get_pins -quiet -of_objects $launch -filter "lib_pin_name == RESET_B"]
if {$launch_clear ne "" && [sta::pin_sim_logic_value $launch_clear] ne "1"} {
    lappend problems "[get_full_name $launch] is cleared through [get_full_name [get_nets -of_objects $launch_clear]],\
        so the reset does not start at a $clock edge"
}

# CLEARED SET
# Reset pins reached from the launch, from their recovery checks while the
# clear arcs are off. A flop that they clear passes the clear on from its
# output, which is the same net that its clock pin drives, so the search
# repeats from the clock pins of the flops just found.
proc reset_pins_from {cells} {
    set found {}
    set clock_pins [get_pins -of_objects $cells -filter "lib_pin_name == CLK"]
    foreach path [find_timing_paths -from $clock_pins -path_delay max -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set endpoint [get_property $path endpoint]
        if {[get_property $endpoint lib_pin_name] eq "RESET_B"} {
            lappend found [list $endpoint [get_cells -of_objects [get_property $path startpoint]]]
        }
    }
    return $found
}

set cleared {}
set inside {}
set relays {}
set frontier $launch
while {[llength $frontier] > 0} {
    set next {}
    foreach entry [reset_pins_from $frontier] {
        lassign $entry pin source
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $inside $name] || $name eq [get_full_name $launch]} {
            continue
        }
        dict set inside $name 1
        lappend cleared $pin
        lappend next [get_cells -of_objects $pin]
        if {[get_full_name $source] ne [get_full_name $launch]} {
            dict incr relays [get_full_name $source]
        }
    }
    set frontier $next
}
if {[llength $cleared] < 100} {
    fail "the launch reaches [llength $cleared] reset pins, fewer than the cleared side holds"
}
foreach {relay count} $relays {
    puts "relay $relay: $count reset pins"
}

set paths_off [find_timing_paths -from $clock_pin -through $cleared -path_delay max -group_path_count 1]
foreach path $paths_off {
    if {[get_property [get_property $path endpoint] lib_pin_name] ne "RESET_B"} {
        fail "a path through a reset pin is timed before the clear arcs are enabled"
    }
}
set ::sta_preset_clear_arcs_enabled 1

# CLOCK GATES
# The gate of a gated register stands beside its registers in the
# hierarchy, behind its own clock tree.
proc gate_registers {gate} {
    if {![regsub {\.u_clock_gate\.u_cell$} [get_full_name $gate] "" group]} {
        return {}
    }
    return [get_cells -quiet [string map {[ \\[ ] \\]} $group].q*]
}

# A clock gate whose registers are all under the reset clocks nothing that
# can take a value while it is asserted.
proc gates_inside {gate} {
    set registers [gate_registers $gate]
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

# With the cleared flops at their reset values and the core reset released,
# as in a link reset alone, a gate whose enable and test enable are both low
# passes no edge while the reset lasts (the write pointers, for one, hold at
# 0). Its registers cannot load at the next edge, so their setup is taken at
# the edge after it. The gate's own enable is timed at the next edge.
set held {}
foreach cell [get_cells -of_objects $cleared] {
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] == 1 && [get_property $outputs lib_pin_name] eq "Q"} {
        lappend held $outputs
    }
}
set released [get_pins -quiet {u_reset_control.u_core_reset_sync.q$_DFF_*/Q u_reset_control.u_link_storage_sync.q$_DFF_*/Q}]
if {[llength $released] != 2} {
    fail "found [llength $released] outputs of the core reset's synchronizers, not 2"
}
set_case_analysis 0 $held
set_case_analysis 1 $released
set closed {}
set gates [get_cells -quiet *.u_clock_gate.u_cell]
set shut_count 0
foreach gate $gates {
    set shut 1
    foreach name {GATE SCE} {
        set pin [get_pins -quiet -of_objects $gate -filter "lib_pin_name == $name"]
        if {$pin eq "" || [sta::pin_sim_logic_value $pin] ne "0"} {
            set shut 0
        }
    }
    if {$shut} {
        incr shut_count
        foreach register [gate_registers $gate] {
            dict set closed [get_full_name $register] 1
        }
    }
}
unset_case_analysis $held
unset_case_analysis $released
puts "gates: $shut_count of [llength $gates] closed by the clear, [dict size $closed] registers behind them"
set period [get_property [get_clocks $clock] period]

# ENDPOINTS
# Registers under the same reset hold their reset value at the next edge.
# In the other clock only the first flop of a synchronizer may sample the
# clear, and it only ever sees a level that changed once.
proc through_clear {side label} {
    set paths [find_timing_paths -from $::clock_pin -through $::cleared -path_delay $side \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    set count 0
    set later ""
    set later_count 0
    foreach path $paths {
        set endpoint [get_property $path endpoint]
        set pin_name [get_property $endpoint lib_pin_name]
        if {$pin_name eq "RESET_B"} {
            continue
        }
        set cell [get_cells -quiet -of_objects $endpoint]
        if {$cell ne ""} {
            if {[dict exists $::inside [get_full_name $cell]]} {
                continue
            }
            if {$pin_name eq "GATE" && [gates_inside $cell]} {
                continue
            }
        }
        set clock [get_property $path endpoint_clock]
        set clock [expr {$clock eq "" ? "no clock" : [get_full_name $clock]}]
        set name [get_full_name $endpoint]
        if {$clock ne $::clock} {
            if {$clock eq $::other && $pin_name eq "D" && $cell ne ""
                    && [regexp {\.first_stage(\[\d+\])?\$[^.]*$} [get_full_name $cell]]} {
                dict set ::entries $name 1
            } else {
                dict set ::crossings $name $clock
            }
            continue
        }
        set slack [get_property $path slack]
        if {$side eq "max" && $cell ne "" && [dict exists $::closed [get_full_name $cell]]} {
            set slack [expr {$slack + $::period}]
            incr later_count
            if {$later eq "" || $slack < [lindex $later 0]} {
                set later [list $slack $name]
            }
            continue
        }
        incr count
        lappend ::endpoints_${side}_$label [list $slack $name]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $name]
        }
    }
    if {$count == 0} {
        fail "no $side path through the clear in $::clock, $::mode at $::role"
    }
    if {$later ne ""} {
        set ::later_$label [list {*}$later $later_count]
    }
    return [list {*}$worst $count]
}

# AGED, THEN FRESH
set entries {}
set crossings {}
set later_aged {}
set later_fresh {}
set aged [list [through_clear max aged] [through_clear min aged]]
foreach {side factor} {-late 1.05 -early 0.95} {
    set_timing_derate $side -cell_delay $factor
    set_timing_derate $side -net_delay $factor
}
set fresh [list [through_clear max fresh] [through_clear min fresh]]

foreach side {max min} {
    foreach entry [lrange [lsort -real -index 0 [set ::endpoints_${side}_aged]] 0 9] {
        puts [format "%s %.3f %s" $side {*}$entry]
    }
}
foreach name [lsort [dict keys $entries]] {
    puts "entry $other $name"
}
foreach name [lsort [dict keys $crossings]] {
    puts "crossing [dict get $crossings $name] $name"
}
if {[dict size $crossings] > 0} {
    lappend problems "[dict size $crossings] endpoints in another clock sample the clear outside a synchronizer's\
        first stage, first [lindex [lsort [dict keys $crossings]] 0]"
}

set stream [open $::env(REPORT) w]
foreach label {setup hold} value_aged $aged value_fresh $fresh {
    puts $stream [join [list $mode [corner_name $role] $label [lindex $value_fresh 2] \
        [format %.3f [lindex $value_fresh 0]] [format %.3f [lindex $value_aged 0]]] ,]
}
close $stream

set summary [format "%s %s: %d reset pins; through them setup %.3f ns aged to %s (%d endpoints), hold %.3f ns aged to %s; %d synchronizer entries in %s" \
    $mode $role [llength $cleared] [lindex $aged 0 0] [lindex $aged 0 1] [lindex $aged 0 2] \
    [lindex $aged 1 0] [lindex $aged 1 1] [dict size $entries] $other]
if {$later_aged ne ""} {
    append summary [format "; %d endpoints behind gates that the clear closes, setup %.3f ns aged at the edge after next" \
        [lindex $later_aged 2] [lindex $later_aged 0]]
}
foreach value [list {*}$aged {*}$fresh $later_aged $later_fresh] {
    if {$value eq ""} {
        continue
    }
    if {[lindex $value 0] < 0} {
        lappend problems "negative slack"
        break
    }
}
if {[llength $problems] > 0} {
    fail "$summary; [join $problems {; }]"
}
puts "pass $check: $summary"
