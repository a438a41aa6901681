# SETTINGS
# The make include passes every setting as a key=value word.
foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> key value]} {
        error "expected key=value, got '$word'"
    }
    set setting($key) $value
}
foreach key {top out sdc lef libs files threads} {
    if {![info exists setting($key)] || $setting($key) eq ""} {
        error "setting '$key' is missing"
    }
}
foreach key {include define param blackbox sdc_dir} {
    if {![info exists setting($key)]} {
        set setting($key) ""
    }
}
set out $setting(out)

# LIBRARIES
# Standard cells first, because the first library sets the units, then the SRAMs.
foreach lib $setting(libs) {
    read_liberty $lib
}
read_lef -tech $setting(lef)
set_thread_count $setting(threads)

# CELL SELECTION
# Scan flops are barred so that every flop is free for the scan swap after the
# floorplan. Delay cells are left to hold repair.
set_dont_use -quiet {
    sg13g2_IOPad*
    sg13g2_sdfbbp_1
    sg13g2_sdfrbp*
    sg13g2_dfrbp_2
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_dlygate*
    sg13g2_antennanp
    sg13g2_fill_*
    sg13g2_decap_*
}

# REGISTERS
# Constant and equal registers stay and every register keeps its polarity, so
# that the sign-off RTL check can pair each flop with its source register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
# Register arrays are named by their bit over the whole array, as the sign-off
# RTL check reads the RTL, so that the flops of queue entries, frame buffers
# and FIFO words pair with their source registers by name. A register that
# drives an output port straight takes the port's name (link_ro_data, de_bin).
set rtl_options [list -top $setting(top) -arrays registers]
foreach dir $setting(include) {
    lappend rtl_options -include $dir
}
foreach definition $setting(define) {
    lappend rtl_options -define $definition
}
foreach parameter $setting(param) {
    lappend rtl_options -parameter $parameter
}
foreach module $setting(blackbox) {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$setting(files)

# CONSTRAINTS
if {$setting(sdc_dir) ne ""} {
    read_sdc -read_dir $setting(sdc_dir) $setting(sdc)
} else {
    read_sdc $setting(sdc)
}

# CLOCK GATES
# The RTL instantiates its clock gates. Held by dont_touch, a gate stays even
# where its enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}
puts "clock gates in the RTL: [llength $clock_gates]"

# SYNTHESIS
file delete -force $out/stages
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out/checks.txt
report_tns > $out/tns.txt

# CELL COUNTS
# Logic cells are all cells but buffers and tie cells, as sign-off counts them.
# Black boxes have no area and count apart.
array set count {cells 0 buffers 0 ties 0 inverters 0 macros 0 clock_gates 0 black_boxes 0}
set area 0.0
set macro_area 0.0
foreach cell [get_cells -hierarchical *] {
    set ref [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {$cell_area eq ""} {
        incr count(black_boxes)
        continue
    }
    set area [expr {$area + $cell_area}]
    incr count(cells)
    if {[get_property $cell is_buffer]} {
        incr count(buffers)
    } elseif {[string match sg13g2_tie* $ref]} {
        incr count(ties)
    } elseif {[get_property $cell is_inverter]} {
        incr count(inverters)
    } elseif {[get_property $cell is_macro]} {
        incr count(macros)
        set macro_area [expr {$macro_area + $cell_area}]
    } elseif {$ref eq "sg13g2_slgcp_1"} {
        incr count(clock_gates)
    }
}
set count(registers) [expr {[llength [all_registers -cells]] - $count(macros)}]
set count(logic_cells) [expr {$count(cells) - $count(buffers) - $count(ties)}]
set count(area) [format %.1f $area]
set count(cell_area) [format %.1f [expr {$area - $macro_area}]]
set counts [open $out/counts.txt w]
foreach key {cells logic_cells buffers ties inverters registers clock_gates macros black_boxes area cell_area} {
    puts $counts "$key $count($key)"
}
close $counts

# NETLIST
write_netlist $out/$setting(top).v
