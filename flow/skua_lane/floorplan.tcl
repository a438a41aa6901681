source [file join [file dirname [info script]] setup.tcl]
source $flow_root/scripts/scan_swap.tcl
require_env {SYNTH_NETLIST}

read_libraries $srams
read_verilog $::env(SYNTH_NETLIST)
link_design $design

# DIE AND CORE
set core_width [expr {$core_sites * 0.48}]
set core_height [expr {$core_rows * 3.78}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
make_routing_tracks
report_utilization netlist

# MACROS
# The SRAMs stand in one row under the north edge of the core, bank 1 at the
# east end, one halo apart. A strip of rows east of the last halo takes the
# buffers and registers of the east pins beside the SRAM row.
set srams_found {}
foreach inst [block_instances] {
    set name [$inst getName]
    set order [lsearch -exact $bank_srams [[$inst getMaster] getName]]
    if {![regexp $bank_pattern $name -> bank] || $order < 0} {
        error "macro $name matches no bank and SRAM of the floorplan"
    }
    lappend srams_found [list [expr {10 * $bank + $order}] $inst]
}
if {[llength $srams_found] != 4} {
    error "expected four SRAMs, found [llength $srams_found]"
}

set core [[ord::get_db_block] getCoreArea]
set right [expr {[microns [$core xMax]] - $macro_halo - $east_strip}]
set top [microns [$core yMax]]
foreach entry [lsort -integer -decreasing -index 0 $srams_found] {
    set inst [lindex $entry 1]
    set master [$inst getMaster]
    set x [expr {0.48 * floor(($right - [microns [$master getWidth]]) / 0.48)}]
    set y [expr {$top - [microns [$master getHeight]]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $macro_orientation
    odb::dbBox_create $inst [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo]
    set right [expr {$x - $macro_halo}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Placed again after the first global placement.
place_lane_pins

# SCAN SWAP
# Done before the power grid, after which the stock scan replacement crashes on
# this kit.
scan_swap $scan_enable
report_utilization scan

write_def $results/floorplan/${design}_floorplan.def
