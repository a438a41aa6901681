# Views of the slow corner, which the placement stages time against.
proc read_libraries {srams {blocks {}}} {
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

    foreach sram $srams {
        read_lef $kit/sg13g2_sram/lef/$sram.lef
        read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
    }

    # hardened partitions, as {lef liberty} pairs
    foreach block $blocks {
        lassign $block lef liberty
        foreach file [list $lef $liberty] {
            if {![file exists $file]} {
                error "view $file of a hardened partition is missing"
            }
        }
        read_lef $lef
        read_liberty $liberty
    }
}

# Layer resistance and capacitance from the platform's correlation.
# The platform's wire capacitances were fitted on small designs. Fitted to
# the sign-off extraction of each routed 2.0 level (scripts/rc_fit.py, on
# nets over 50 um), the partition's Metal5 holds almost twice as much per um
# and its Metal2 and Metal4 less, so the estimates missed long Metal5 nets by
# up to 2 ns. The top's column crowds its vertical layers instead.
# The sign-off rules scale one nominal set by 1.12 at the slow corner and
# 0.88 at the fast one, and a single corner takes the slow scale.
proc set_layer_parasitics {} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set fits {
        skua_lane {
            layers {
                Metal2 2.53519e-03 1.19e-04
                Metal3 1.54329e-03 1.68e-04
                Metal4 6.31424e-04 1.13e-04
                Metal5 6.84051e-04 1.50e-04
            }
            horizontal 1.59e-04 vertical 1.16e-04
        }
        skua_ldm {
            layers {
                Metal2 2.53519e-03 2.22e-04
                Metal3 1.54329e-03 1.52e-04
                Metal4 6.31424e-04 1.77e-04
                Metal5 6.84051e-04 1.22e-04
            }
            horizontal 1.37e-04 vertical 2.00e-04
        }
    }
    set fit [dict get $fits $::design]
    set layers [dict get $fit layers]
    set scales {slow 1.12 typ 1.00 fast 0.88}
    foreach corner [sta::corners] {
        set name [$corner name]
        set scale [expr {[dict exists $scales $name] ? [dict get $scales $name] : 1.12}]
        foreach {layer resistance capacitance} $layers {
            set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$scale * $capacitance}] -corner $name
        }
        set_wire_rc -signal -corner $name -resistance 2.07259e-03 \
            -h_capacitance [expr {$scale * [dict get $fit horizontal]}] \
            -v_capacitance [expr {$scale * [dict get $fit vertical]}]
    }
}

proc require_env {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "environment variable $name is not set"
        }
    }
}

# Tracks on the cells' grid: 0.48 um across, 0.42 um up, on Metal1 to Metal5.
proc make_routing_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc block_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Cell area without fill and decap, and macro area, in um2.
proc cell_areas {} {
    set cells 0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![string match {sg13g2_fill_*} [$master getName]] && ![string match {sg13g2_decap_*} [$master getName]]} {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

proc report_utilization {stage} {
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    lassign [cell_areas] cells macros
    puts [format "utilization %s: cells %.0f um2, macros %.0f um2, core %.0f um2, %.1f%%" \
        $stage $cells $macros $core_area [expr {100.0 * ($cells + $macros) / $core_area}]]

    # standard cells as the area counts them, with buffers and spares apart
    array set count {cells 0 buffers 0 spares 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match {sg13g2_fill_*} $master] || [string match {sg13g2_decap_*} $master]} {
            continue
        }
        incr count(cells)
        if {[string match {sg13g2_buf_*} $master]} {
            incr count(buffers)
        }
        if {[string match {spare_*} [$inst getName]]} {
            incr count(spares)
        }
    }
    puts [format "utilization %s: %d standard cells, %d without buffers, %d of them spares" \
        $stage $count(cells) [expr {$count(cells) - $count(buffers)}] $count(spares)]
}

# Views of the named corners (slow, typ, fast), one scene each, for the
# stages from the clock tree on.
proc read_corner_libraries {srams corners} {
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set views {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C}
        fast {fast_1p32V_m40C fast_1p32V_m55C}}

    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach sram $srams {
        read_lef $kit/sg13g2_sram/lef/$sram.lef
    }

    define_corners {*}$corners
    foreach corner $corners {
        lassign [dict get $views $corner] cells macros
        read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
        foreach sram $srams {
            read_liberty -corner $corner $kit/sg13g2_sram/lib/${sram}_$macros.lib
        }
    }
}

# Rising clock arrival at a pin in one scene, midway between early and late.
proc clock_arrival {pin scene} {
    set text [capture {report_arrival -scene $scene -digits 4 $pin}]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean_arrival {pins scene} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin $scene]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Clock pins of the registers that take an SRAM's read data.
proc sram_read_clocks {cell} {
    set name [get_full_name $cell]
    set registers [get_cells -of_objects [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only]]
    set pins [get_pins -of_objects $registers -filter "direction == input && is_clock"]
    if {[llength $pins] == 0} {
        error "no register takes the read data of $name"
    }
    return $pins
}
