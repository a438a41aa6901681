set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source $flow_root/flow/lib/common.tcl
source $flow_root/flow/lib/checks.tcl
source $flow_root/flow/lib/spares.tcl

set design skua_ldm
set results build/skua_ldm

# The partition by the views in LANE_VIEWS: its early views, written from
# its clock tree stage on the placement estimate, until it is finished, then
# its final ones.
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
set partition_sites 6270                ;# 3,009.60 um
set east_column_sites 938               ;# 450.24 um
set partition_rows 151                  ;# 570.78 um
set channel_rows 8                      ;# 30.24 um
set partition_pattern {u_lane(\d)}      ;# lane 0 at the north
set edge_strip_width 30.0               ;# um east of each partition
set edge_strip_density 40               ;# percent, while placing
set partition_row_gap_sites 4           ;# 1.92 um between rows and a partition

# SUPPLIES
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

# PINS
# Lane and phase inputs enter on the west edge, where the ADC abuts, and all
# else on the east edge. The pins stay where release 1.1 placed them, on
# Metal3 and Metal5, with each clock pin on Metal5 wide enough for the trunk
# rule to start at the pin. pins.tcl is generated from that release's final
# DEF by scripts/pin_places.py.
set pin_layers {Metal3 Metal5}
set west_pins {adc_* phase_*}
set clock_ports {clk_core clk_link}

proc place_top_pins {} {
    global flow_root
    source $flow_root/flow/skua_ldm/pins.tcl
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
set clock_root_cell sg13g2_buf_16       ;# root of each tree, at the clock pin
set partition_tap_offset 80.0           ;# um east of a partition's edge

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

# A trunk net routed round its neighbours climbs through many vias, which the
# hold ECO of one layout showed as 0.5 ns more insertion delay to the partitions
# (292 vias on a net of five pins, run top-layout-4.0-1). Each stage that
# routes checks them.
set trunk_vias_per_pin 8

proc check_trunk_vias {} {
    global trunk_vias_per_pin
    set over {}
    foreach net [clock_trunk_nets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend over "[$net getName] has no wire"
            continue
        }
        set vias 0
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                incr vias
            }
        }
        set bound [expr {$trunk_vias_per_pin * [llength [$net getITerms]]}]
        if {$vias > $bound} {
            lappend over "[$net getName] has $vias vias against $bound"
        }
    }
    if {[llength $over] > 0} {
        error "check trunk vias: [join $over {; }]"
    }
    puts "check trunk vias: clean"
}

# REPAIR
# Extracted wires gave slews up to 10% above the estimates on global routes.
set setup_margin 0.10
# The partitions' views carry the sign-off derates in their input checks, so
# the top's hold into them reads as flat timing does.
set hold_margin 0.10
# The hold ECO after routing brings every endpoint of the top's own logic to
# this hold slack in flat timing across both levels.
set eco_hold_target 0.05
set eco_delay_cell sg13g2_dlygate4sd1_1
set eco_delay_fast 0.09                 ;# ns a cell at the fast corner, early
set eco_delay_slow 0.30                 ;# ns a cell at the slow corner, late
set phase_delay_cell sg13g2_dlygate4sd3_1   ;# on each phase input ahead of its fan-out

# A DEF keeps no dont-touch, so every stage that repairs timing marks the
# phase word's delay cells again. Unmarked, the tree stage's setup repair
# took all 22 out.
proc hold_phase_delays {} {
    set cells [get_cells -quiet phase_delay*]
    if {[llength $cells] != 22} {
        error "phase delay: found [llength $cells] of the 22 delay cells"
    }
    set_dont_touch $cells
}
set slew_margin 20                      ;# percent of the slew and load limits

# Mean arrival of clk_core, midway between early and late, at the top's own
# registers and at the partitions' registers. A partition's registers arrive
# at its clock pin plus the mean that its view's .clock file gives, because
# the view's clock tree arcs carry no derates.
proc clock_means {corner} {
    global partition partition_clock_pin lane_views
    set top {}
    foreach pin [all_registers -clock_pins -rise_clock clk_core -edge_triggered] {
        if {![get_property [$pin instance] is_macro]} {
            lappend top [mid_arrival $pin clk_core $corner]
        }
    }
    set inside [view_mean_arrival $lane_views/${partition}_$corner.clock]
    set lanes {}
    foreach inst [block_instances] {
        lappend lanes [expr {[mid_arrival [get_pins [$inst getName]/$partition_clock_pin] clk_core $corner] + $inside}]
    }
    return [list [mean $top] [mean $lanes] [llength $top]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc mid_arrival {pin clock corner} {
    set text [capture {report_arrival -scene $corner -digits 4 $pin}]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "clock balance: no rising $clock arrival at [get_full_name $pin]: $text"
    }
    return [expr {($early + $late) / 2.0}]
}

proc view_mean_arrival {file} {
    if {![file exists $file]} {
        error "clock balance: $file is missing"
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp {clk_core ([-0-9.]+)} $text -> value]} {
        error "clock balance: no clk_core arrival in $file"
    }
    return $value
}

proc report_clock_balance {} {
    foreach corner {slow fast} {
        lassign [clock_means $corner] top lanes count
        puts [format "clock balance clk_core %s: %d top registers at %.3f ns, partition registers at %.3f ns, partitions later by %.3f ns" \
            $corner $count $top $lanes [expr {$lanes - $top}]]
    }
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
# report is written only where some are. It also lists edges whose usage
# has reached their capacity while one layer is a track over and another
# has one free, which the detailed router closes by its layer choice, so
# only usage above capacity counts.
proc check_overflow {report} {
    if {![file exists $report]} {
        puts "check global route: no overflow"
        return
    }
    set file [open $report]
    set text [read $file]
    close $file
    set markers [count_markers $report]
    set full 0
    set over 0
    foreach {line capacity usage} [regexp -all -inline -line {^\s*comment: capacity:(\d+) usage:(\d+)} $text] {
        if {$usage > $capacity} {
            incr over
        } else {
            incr full
        }
    }
    if {$full + $over != $markers} {
        error "check global route: [expr {$full + $over}] of $markers markers give capacity and usage, see $report"
    }
    if {$over > 0} {
        error "check global route: $over gcell edges overflow, see $report"
    }
    puts "check global route: no overflow, $full gcell edges at capacity"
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
