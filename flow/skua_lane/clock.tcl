source [file join [file dirname [info script]] setup.tcl]
require_env {SDC_FILE}

read_corner_libraries $srams {slow fast}
read_def $results/place/${design}_placed.def
read_constraints $::env(SDC_FILE)
set_layer_parasitics
set_routing_layers -signal [join $signal_layers -]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_*}

set block [ord::get_db_block]
set clock_net [[sta::sta_to_db_net [get_nets -of_objects [get_ports $clock_pin]]] getName]

# CLOCK GATES
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates] != 104} {
    error "expected the 104 clock gates of the lane tables, found [llength $clock_gates]"
}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# apart from their bank registers. Their clock pins are taken off the clock
# here and hung on the register tree once it is built.
set sram_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set sram_clock_pins {}
foreach cell $sram_cells {
    foreach port {A_CLK B_CLK} {
        set pin [sta::sta_to_db_pin [get_pins [get_full_name $cell]/$port]]
        if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne $clock_net} {
            error "[get_full_name $cell]/$port is not on $clock_net"
        }
        $pin disconnect
        dict lappend sram_clock_pins [get_full_name $cell] $pin
    }
}

set spare_reach 200.0                   ;# um from a spare flip-flop to a leaf with room
set lent [lend_spare_clocks [list $clock_pin] $spare_reach]

# TREE
# Leaves and root alike drive eight pins at most, the fanout limit of the
# cells' Liberty. The slew aim is tighter than the 0.4 ns limit, so that clock
# pins stay within 150 ps at the typical corner.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $clock_buffers \
    -sink_clustering_size 8 -max_slew 0.25 -apply_ndr none
estimate_parasitics -placement

# TRUNK
# A net of the tree that drives any tree buffer is above the last buffer
# level, so it is trunk, even where it also clocks registers. Trunk nets run
# on Metal4 and Metal5 at twice the minimum width, the leaf nets below the
# last buffer level on the signal layers at the default rule.
proc clock_nets {net} {
    set found [list $net]
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isOutputSignal] || ![string match {sg13g2_buf_*} [[$inst getMaster] getName]] &&
            [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[clock_nets [$output getNet]]
            }
        }
    }
    return $found
}

proc is_trunk {net} {
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        if {[string match {sg13g2_buf_*} [[[$load getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set tree [clock_nets [$block findNet $clock_net]]
create_ndr -name clock_trunk -width {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1}
set trunk {}
foreach net $tree {
    if {[is_trunk $net]} {
        lappend trunk $net
        assign_ndr -ndr clock_trunk -net [$net getName]
        set_net_routing -layers Metal4-Metal5 [get_nets [$net getName]]
    }
}
puts [format "clock tree: %d nets, %d of them trunk on Metal4 and Metal5" [llength $tree] [llength $trunk]]

# SRAM CLOCK ADVANCE
# Each SRAM is clocked ahead of the registers that take its read data, so
# that the read path gains the advance and its input pins gain it on hold.
# A buffer under its clock pins hangs on a net of the tree near them whose
# arrival gives the advance nearest the aim. The delay then lies on the
# register side, and the SRAM's own part of the path is one buffer. The tree
# nets near the SRAMs are full or too far to take the pins without a buffer.
set sram_advance 1.0                    ;# ns at the slow corner
set sram_clock_slew 0.32                ;# ns, four fifths of the limit, for routed wire
set max_fanout 8
set sram_clock_buffer [[ord::get_db] findMaster sg13g2_buf_8]

# Nets of the tree with room for one more load, whose loads
# arrive early enough for the advance, the nearest drivers first.
proc tap_candidates {tree x y earliest latest count} {
    global max_fanout
    set found {}
    foreach net $tree {
        set driver [$net getFirstOutput]
        set loads [lmap pin [$net getITerms] { if {[$pin isOutputSignal]} continue; set pin }]
        if {$driver eq "NULL" || [llength $loads] == 0 || [llength $loads] + 1 > $max_fanout} {
            continue
        }
        set load [lindex $loads 0]
        set arrival [clock_arrival [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slow]
        if {$arrival < $earliest || $arrival > $latest} {
            continue
        }
        lassign [$driver getAvgXY] -> driver_x driver_y
        lappend found [list [microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]] $net]
    }
    return [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]]
}

set sram_taps {}
foreach cell $sram_cells {
    set name [get_full_name $cell]
    set register_clocks [sram_read_clocks $cell]

    set pins [dict get $sram_clock_pins $name]
    set x 0
    set y 0
    foreach pin $pins {
        lassign [$pin getAvgXY] -> pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]

    set suffix [string map {. _} [regsub {\.u_macro$} $name ""]]
    set buffer [odb::dbInst_create $block $sram_clock_buffer sram_clock_buf_$suffix]
    set net [odb::dbNet_create $block sram_clock_$suffix]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    set under [list $x [expr {$y - [dbu [expr {$macro_halo + 2 * 3.78}]]}]]
    $buffer setPlacementStatus PLACED
    connect_supplies
    set input [$buffer findITerm A]

    # The buffer and its wires come on top of the arrival at the net's loads.
    # It stands under the SRAM's clock pins, beside the tap net's load
    # nearest them where the long tap wire would leave its input too slow
    # (the west SRAM of bank 0 on the root net at 8.00 ns), or in sixths of
    # the way from there to the pins, which splits a wire that is too long
    # for either end.
    set register_arrival [mean_arrival $register_clocks slow]
    set latest [expr {$register_arrival - $sram_advance}]
    set best ""
    foreach candidate [tap_candidates $tree $x $y [expr {$latest - 0.6}] $latest 8] {
        lassign $candidate reach tap
        set beside ""
        foreach load [$tap getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            lassign [$load getAvgXY] -> load_x load_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$beside eq "" || $distance < [lindex $beside 0]} {
                set beside [list $distance $load_x [expr {$load_y - [dbu 3.78]}]]
            }
        }
        set places [list under $under beside [lrange $beside 1 2]]
        foreach share {1 2 3 4 5} {
            lappend places "$share/6 of the way" [list \
                [expr {[lindex $beside 1] + $share * ([lindex $under 0] - [lindex $beside 1]) / 6}] \
                [expr {[lindex $beside 2] + $share * ([lindex $under 1] - [lindex $beside 2]) / 6}]]
        }
        foreach {place point} $places {
            $buffer setLocation {*}$point
            $input connect $tap
            estimate_parasitics -placement
            set register_arrival [mean_arrival $register_clocks slow]
            set advance [expr {$register_arrival - [clock_arrival [get_pins $name/A_CLK] slow]}]
            set slew [get_property [get_pins [$buffer getName]/A] slew_max]
            set pin_slew [get_property [get_pins $name/A_CLK] slew_max]
            puts [format "sram clock %s: on %s %s, driver %.0f um away, advance %.3f ns, slew %.3f ns, at the pins %.3f ns" \
                $name [$tap getName] $place $reach $advance $slew $pin_slew]
            $input disconnect
            if {max($slew, $pin_slew) > $sram_clock_slew} {
                continue
            }
            if {$best eq "" || abs($advance - $sram_advance) < abs([lindex $best 1] - $sram_advance)} {
                set best [list $tap $advance $point $place]
            }
        }
    }
    if {$best eq ""} {
        error "no net of the tree clocks $name [format %.1f $sram_advance] ns ahead within $sram_clock_slew ns of slew"
    }
    lassign $best tap advance point place
    $buffer setLocation {*}$point
    $input connect $tap
    dict set sram_taps $name [list [$tap getName] $place]
}
estimate_parasitics -placement
dict for {name tap} $sram_taps {
    lassign $tap net place
    set register_arrival [mean_arrival [sram_read_clocks [get_cells $name]] slow]
    set advance [expr {$register_arrival - [clock_arrival [get_pins $name/A_CLK] slow]}]
    puts [format "sram clock %s: tap %s, buffer %s, advance %.3f ns on registers at %.3f ns" \
        $name $net $place $advance $register_arrival]
}

detailed_placement

return_spare_clocks $lent $max_fanout $spare_reach
hold_spares

# TIMING REPAIR
# Port budgets follow the tree from here on, so the constraints are read
# again. Scan enable is left free while repairing, so that the shift paths get
# their hold repair too.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
report_clock_skew
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
connect_supplies
check_placement -verbose
report_utilization clock

# TIMING
set_case_analysis 0 [get_ports $scan_enable]
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_def $results/cts/${design}_cts.def
