source [file join [file dirname [info script]] setup.tcl]
require_env {SDC_FILE TARGET_DIR LAYOUT_HOOKS}
source $::env(LAYOUT_HOOKS)

read_top_libraries
read_def $results/route/${design}_routed.def
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_layer_parasitics
set_routing_layers -signal [join $signal_layers -]

# TARGETS
# The endpoints that flat timing put under the hold target, in any mode and
# corner, each with its smallest slack.
set worst {}
set files [glob -nocomplain [file join $::env(TARGET_DIR) targets_*.txt]]
if {[llength $files] == 0} {
    error "eco: no target files in $::env(TARGET_DIR)"
}
foreach file $files {
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 5} {
            error "eco: cannot read '$line' in $file"
        }
        lassign $line endpoint mode corner slack setup
        if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
            dict set worst $endpoint $slack
        }
    }
    close $stream
}
puts "eco: [dict size $worst] endpoints from [llength $files] sessions"

# SLEW ON THE EXTRACTION
# The estimates read the column's Metal2 and Metal4 wires about 45% light,
# so a long net north or south in the column can reach the router with its
# transition over the limit (run closure-2.0-1: 74 pins, up to 1.335 ns,
# behind a buf_4 that drove 1 mm). Slew and load are repaired here on the
# sign-off command's extraction of the routed top, before the hold cells.
file delete $results/eco/${design}_congestion_slew.rpt $results/eco/${design}_congestion.rpt
foreach {corner file} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    set spef [file join $::env(TARGET_DIR) extraction parasitics $file.spef]
    if {![file exists $spef]} {
        error "eco: no extraction $spef"
    }
    read_spef -corner $corner $spef
}
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
detailed_placement
connect_supplies
global_route -end_incremental -congestion_iterations 100 -congestion_report_file $results/eco/${design}_congestion_slew.rpt
check_overflow $results/eco/${design}_congestion_slew.rpt

# DELAYS
# Delay cells in front of each endpoint, after the driver of an output port's
# net or before a register's pin, enough of them to bring the endpoint to the
# target. Each cell takes at most its share of the endpoint's setup slack at
# the slow corner, where it delays most.
global_route -start_incremental

# CLOCK ROOT
# The root buffer of clk_core drives the trunk to all four partition taps,
# up to 1 mm from the pin. Where the tree builder sized it below the largest
# buffer it is replaced, in place at the core's east edge (run top-final-6:
# sg13g2_buf_8, 0.441 ns of slew at the farthest tap at the slow corner,
# against the limit of 0.4 ns). Its two nets are routed again on the
# trunk's layers and rule.
set trunk_nets [clock_trunk_nets]
keep_net_layers [lmap net $trunk_nets {get_nets [$net getName]}] $trunk_layers
set root [[lindex [[[[ord::get_db_block] findBTerm clk_core] getNet] getITerms] 0] getInst]
if {[[$root getMaster] getName] ne $clock_root_cell} {
    lassign [$root getLocation] x y
    replace_cell [$root getName] $clock_root_cell
    set width [[$root getMaster] getWidth]
    $root setLocation [expr {[[[ord::get_db_block] getCoreArea] xMax] - $width}] $y
    $root setPlacementStatus PLACED
    foreach iterm [$root getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    puts "eco: clock root [$root getName] is now $clock_root_cell"
}

set added 0
dict for {endpoint slack} $worst {
    set port [get_ports -quiet $endpoint]
    if {$port ne ""} {
        if {[get_property $port direction] ne "output"} {
            error "eco: $endpoint is an input port"
        }
        set target $port
    } else {
        set target [get_pins -quiet $endpoint]
        if {$target eq ""} {
            error "eco: no pin $endpoint in the top"
        }
    }
    set cells [expr {int(ceil(($eco_hold_target - $slack) / $eco_delay_fast))}]
    set paths [find_timing_paths -path_delay max -to $target]
    set setup [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
    if {$setup ne "" && $setup < $cells * $eco_delay_slow + $setup_margin} {
        set cells [expr {max(0, int(floor(($setup - $setup_margin) / $eco_delay_slow)))}]
        puts [format "eco: %s keeps %.3f ns of setup, so it takes only %d cells" $endpoint $setup $cells]
    }
    for {set cell 0} {$cell < $cells} {incr cell} {
        if {$port ne ""} {
            insert_buffer -net [get_name [get_nets -of_objects $port]] -buffer_cell $eco_delay_cell \
                -buffer_name eco_hold -net_name eco_hold
        } else {
            insert_buffer -load_pins $target -buffer_cell $eco_delay_cell -buffer_name eco_hold -net_name eco_hold
        }
        incr added
    }
}
detailed_placement
connect_supplies
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/eco/${design}_congestion.rpt
check_overflow $results/eco/${design}_congestion.rpt
puts "eco: $added delay cells"

# DETAILED ROUTE
detailed_route -output_drc $results/eco/${design}_route_drc.rpt -verbose 1
puts "check detailed route: [count_markers $results/eco/${design}_route_drc.rpt] violations"
check_trunk_vias
check_antennas -report_file $results/eco/${design}_antenna.rpt

# TIMING
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_def $results/eco/${design}_eco.def
