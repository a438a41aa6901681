set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source $flow_root/flow/lib/common.tcl
source $flow_root/flow/lib/checks.tcl

set design skua_ldm
set results build/skua_ldm

# The partition by the views in LANE_VIEWS: those of its placement (abstract
# and slow view, ideal clock) until it is finished, then its final ones.
require_env {LANE_VIEWS}
set partition skua_lane
set lane_views $::env(LANE_VIEWS)
set partition_views [list [list $lane_views/skua_lane.lef $lane_views/skua_lane_slow.lib]]

# Slow and fast corners for the stages behind placement, so that hold is
# repaired where it binds. Only the placement's views lack a fast corner, and
# there the slow view stands in for it.
proc read_top_libraries {} {
    global lane_views partition
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
    define_corners slow fast
    read_lef $kit/lef/sg13g2_tech.lef
    read_lef $kit/lef/sg13g2_stdcell.lef
    read_lef $lane_views/$partition.lef
    foreach {corner kit_corner} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
        read_liberty -corner $corner $kit/lib/sg13g2_stdcell_$kit_corner.lib
        set view $lane_views/${partition}_$corner.lib
        if {![file exists $view] && [file tail $lane_views] eq "place"} {
            puts "partition view: $view is missing, the slow view stands in"
            set view $lane_views/${partition}_slow.lib
        }
        if {![file exists $view]} {
            error "view $view of a hardened partition is missing"
        }
        read_liberty -corner $corner $view
    }
}

# The delay cells are kept for hold repair behind the clock tree.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_*}

# FLOORPLAN
# Widths in sites of 0.48 um, heights in rows of 3.78 um.
set core_margin_x 10.08                 ;# 21 sites
set core_margin_y 11.34                 ;# three rows
set west_strip_sites 105                ;# 50.40 um
set partition_sites 6619                ;# 3,177.12 um
set east_column_sites 938               ;# 450.24 um
set partition_rows 151                  ;# 570.78 um
set channel_rows 8                      ;# 30.24 um
set partition_pattern {u_lane(\d)}      ;# lane 0 at the north
set partition_row_gap_sites 4           ;# 1.92 um between rows and a partition

# SUPPLIES
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

# PINS
# Lane and phase inputs enter on the west edge, where the ADC abuts, and all
# else on the east edge. The sample clock comes in on the east side too, next
# to the partitions' clock pins and the top's own registers.
set pin_layers {Metal3 Metal5}
set west_pins {adc_* phase_*}

proc place_top_pins {} {
    global west_pins pin_layers
    set west_ports {}
    foreach pattern $west_pins {
        foreach port [get_ports $pattern] {
            lappend west_ports [get_name $port]
        }
    }
    set east_ports {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_name $port]
        if {$name ni $west_ports} {
            lappend east_ports $name
        }
    }
    set_io_pin_constraint -pin_names $west_ports -region left:*
    set_io_pin_constraint -pin_names $east_ports -region right:*
    place_pins -hor_layers $pin_layers -ver_layers {Metal2 Metal4} -exclude top:* -exclude bottom:*
}

# ROUTING
set signal_layers {Metal2 Metal5}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# SCAN
# Chains 0 to 31 pass through the partitions. The top's own chains: 32 to 37
# on clk_core, 38 and 39 on clk_link.
set scan_enable scan_en
set max_chain_length 1000
set first_stage_pattern {*first_stage*}
set scan_chains {}
for {set chain 32} {$chain < 40} {incr chain} {
    lappend scan_chains [list $chain [expr {$chain < 38 ? "clk_core" : "clk_link"}]]
}

# CLOCK TREE
set clock_leaf_fanout 8                 ;# the cells' Liberty fanout limit
set trunk_layers Metal4-Metal5

set partition_clock_pin clk_core

# Nets from the clock port to each partition's clock pin, through the tree's
# buffers and inverters.
proc clock_trunk_nets {} {
    global partition_clock_pin
    set found {}
    foreach inst [block_instances] {
        set net [[$inst findITerm $partition_clock_pin] getNet]
        while {[llength [$net getBTerms]] == 0} {
            if {$net ni $found} {
                lappend found $net
            }
            set driver NULL
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    set driver [$pin getInst]
                }
            }
            if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
                error "clock trunk: [$net getName] is not driven by a buffer of the tree"
            }
            set net [[$driver findITerm A] getNet]
        }
        if {$net ni $found} {
            lappend found $net
        }
    }
    return $found
}

# REPAIR
# Extracted wires gave slews up to 10% above the estimates on global routes.
set setup_margin 0.10
# The partitions' views carry no derates, so the top's hold into them reads
# about 0.1 ns better than flat timing at the fast corner (run checks-3).
set hold_margin 0.15
set slew_margin 20                      ;# percent of the slew and load limits

# Clock latency of the top's own registers against that of each partition's
# registers, which is the arrival at its clock pin plus the insertion delay
# that its timing view gives. Late arrivals, one line per clock and corner.
proc report_clock_balance {} {
    global partition partition_clock_pin lane_views
    foreach clock {clk_core clk_link} {
        foreach corner {slow fast} {
            set latencies {}
            foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
                if {![get_property [$pin instance] is_macro]} {
                    lappend latencies [clock_arrival $pin $clock $corner]
                }
            }
            set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
            set line [format "clock balance %s %s: %d registers, mean %.3f ns, %.3f to %.3f ns" \
                $clock $corner [llength $latencies] $mean \
                [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
            if {$clock eq "clk_core"} {
                foreach inst [block_instances] {
                    set pin [get_pins [$inst getName]/$partition_clock_pin]
                    set arrival [clock_arrival $pin $clock $corner]
                    set inside [view_insertion_delay $lane_views/${partition}_$corner.lib $partition_clock_pin $pin $corner]
                    append line [format ", %s %.3f + %.3f = %.3f ns" [$inst getName] $arrival $inside \
                        [expr {$arrival + $inside}]]
                }
            }
            puts $line
        }
    }
}

# Late arrival of a rising clock edge at a pin.
proc clock_arrival {pin clock corner} {
    set text [capture {report_arrival -scene $corner -digits 4 $pin}]
    if {![regexp "\\($clock \\^\\) r \[-0-9.]+:(\[-0-9.]+)" $text -> late]} {
        error "clock balance: no rising $clock arrival at [get_full_name $pin]: $text"
    }
    return $late
}

# Insertion delay of a clock pin from the view's max_clock_tree_path arc, at
# the rising slew that the instance's pin sees. A view of the placement only, without a
# fast file, gives that of its slow view.
proc view_insertion_delay {view lib_pin pin corner} {
    if {![file exists $view]} {
        set view [file join [file dirname $view] [regsub {_fast\.lib$} [file tail $view] _slow.lib]]
    }
    set file [open $view]
    set text [read $file]
    close $file
    set start [string first "pin(\"$lib_pin\")" $text]
    set arc [string first "timing_type : max_clock_tree_path;" $text $start]
    if {$start < 0 || $arc < 0 ||
        ![regexp -start $arc {cell_rise\((\w+)\) \{([^\}]*)\}} $text -> template table] ||
        ![regexp {values\("([^"]*)"\)} $table -> values]} {
        error "clock balance: no max_clock_tree_path on $lib_pin in $view"
    }
    set values [split $values ,]
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    if {![regexp {index_1\("([^"]*)"\)} $table -> index] &&
        ![regexp "lu_table_template\\($template\\) \\{\[^\\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> index]} {
        error "clock balance: no slew index for $lib_pin in $view"
    }
    set index [split $index ,]

    set text [capture {report_slews -scene $corner $pin}]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} {
        error "clock balance: no rising slew at [get_full_name $pin]: $text"
    }
    set last [expr {[llength $index] - 1}]
    for {set at 0} {$at < $last - 1 && $slew > [lindex $index $at+1]} {incr at} {}
    set low [lindex $index $at]
    set high [lindex $index $at+1]
    set share [expr {max(0.0, min(1.0, ($slew - $low) / ($high - $low)))}]
    return [expr {[lindex $values $at] + $share * ([lindex $values $at+1] - [lindex $values $at])}]
}

# ROUTING CHECKS
# Markers in a report of the global or detailed router, one per violation.
proc count_markers {report} {
    if {![file exists $report]} {
        error "router report $report is missing"
    }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# Gcell edges over their capacity after global routing stop the flow. The
# report is written only where some are.
proc check_overflow {report} {
    set edges [expr {[file exists $report] ? [count_markers $report] : 0}]
    if {$edges > 0} {
        error "check global route: $edges gcell edges overflow, see $report"
    }
    puts "check global route: no overflow"
}

# POWER GRID
# No TopMetal2 wire of the grid is wider than 5 um, so that the kit's TM2.bR
# (5 um beside a wider line over more than 50 um of run) never binds.
proc check_wide_top_metal {args} {
    set findings {}
    foreach name $args {
        foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} {
                    continue
                }
                set width [microns [expr {min([$wire getDX], [$wire getDY])}]]
                if {$width > 5.0} {
                    lappend findings [format "%s: %.2f um wide at (%.2f, %.2f)" $name $width \
                        [microns [$wire xMin]] [microns [$wire yMin]]]
                }
            }
        }
    }
    fail_on $findings "TopMetal2 width"
}
