set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}

# Corner names of the cells and of the SRAMs, by role. The SRAMs' fast view
# is characterized at -55 C.
set corner_names {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}

proc fail {message} {
    puts "FAIL $::check: $message"
    exit 1
}

proc require_env {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            fail "environment variable $name is not set"
        }
    }
}

proc require_file {path what} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$what $path is missing or empty"
    }
}

proc corner_name {role} {
    if {![dict exists $::corner_names $role]} {
        fail "unknown corner $role (slow, typ or fast)"
    }
    return [lindex [dict get $::corner_names $role] 0]
}

proc read_lefs {{partition_lef ""}} {
    read_lef $::kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $::kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach sram $::srams {
        read_lef $::kit/sg13g2_sram/lef/$sram.lef
    }
    if {$partition_lef ne ""} {
        require_file $partition_lef "partition abstract"
        read_lef $partition_lef
    }
}

proc read_liberties {role {partition_lib ""}} {
    lassign [dict get $::corner_names $role] cells memories
    read_liberty $::kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
    foreach sram $::srams {
        read_liberty $::kit/sg13g2_sram/lib/${sram}_$memories.lib
    }
    if {$partition_lib ne ""} {
        require_file $partition_lib "partition timing view"
        read_liberty $partition_lib
    }
}

# A SPEF of the sign-off run, or "placement" for an estimate on a layout
# that is not routed yet. A SPEF that misses a loaded net fails the check,
# because the timer would silently keep that net without wire load.
proc read_parasitics {spef args} {
    if {$spef eq "placement"} {
        source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
        estimate_parasitics -placement
        puts "parasitics: placement estimate, not extracted"
        return 0
    }
    require_file $spef "parasitics"
    if {[catch {read_spef {*}$args $spef} message]} {
        fail "read_spef $spef: $message"
    }
    return 1
}

proc check_annotation {} {
    sta::with_output_to_variable text {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $text -> missing]} {
        fail "cannot read the parasitic annotation report"
    }
    if {$missing > 0} {
        fail "$missing drivers have no parasitics\n$text"
    }
    puts "parasitics: every driver annotated"
}

# Reads the level's SDC for one mode after the parasitics, so that its
# loads and its reference pins are timed on the extracted tree.
proc read_mode {level mode} {
    set sdc [file join [pwd] constraints ${level}_$mode.sdc]
    require_file $sdc "constraints"
    set ::clock_tree_built 1
    if {[catch {read_sdc $sdc} message]} {
        fail "read_sdc $sdc: $message"
    }
    set_propagated_clock [all_clocks]
}
