source [file join [file dirname [info script]] setup.tcl]
source $flow_root/scripts/scan_swap.tcl
require_env {SYNTH_NETLIST}

read_libraries {} $partition_views
read_verilog $::env(SYNTH_NETLIST)
link_design $design

# DIE AND CORE
set channel [expr {$channel_rows * 3.78}]
set partition_height [expr {$partition_rows * 3.78}]
set core_width [expr {($west_strip_sites + $partition_sites + $east_column_sites) * 0.48}]
set core_height [expr {4 * $partition_height + 3 * $channel}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_width + 2 * $core_margin_x}] [expr {$core_height + 2 * $core_margin_y}]] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
make_routing_tracks
report_utilization netlist

# PARTITIONS
# Stacked north to south on the row grid, with the rows of the channels cut.
set x [expr {$core_margin_x + $west_strip_sites * 0.48}]
set top [expr {$core_margin_y + $core_height}]
set placed 0
foreach inst [block_instances] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $partition || ![regexp $partition_pattern $name -> lane]} {
        error "block $name is no partition of the floorplan"
    }
    set y [expr {$top - ($lane + 1) * $partition_height - $lane * $channel}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    incr placed
}
if {$placed != 4} {
    error "expected four partitions, found $placed"
}
# The rows stop short of the partitions' sides, whose abstract blocks Metal1
# up to the edge, so that no rail or cell pin touches it.
cut_rows -halo_width_x [expr {$partition_row_gap_sites * 0.48}] -halo_width_y $channel

# PINS
place_top_pins

# SCAN SWAP
# Done before the power grid, after which the stock scan replacement crashes on
# this kit.
scan_swap $scan_enable
report_utilization scan

write_def $results/floorplan/${design}_floorplan.def
