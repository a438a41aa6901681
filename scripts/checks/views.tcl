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

# Ports of a module from the head of a netlist written by the layout
# export: {direction range name} for each declaration.
proc module_ports {netlist module} {
    require_file $netlist "netlist"
    set stream [open $netlist]
    set header ""
    while {[gets $stream line] >= 0} {
        append header $line "\n"
        if {[string match "*;*" $line] && [string match "module $module *" $header]} {
            break
        }
    }
    set declarations {}
    while {[gets $stream line] >= 0} {
        set line [string trim $line]
        if {$line eq ""} {
            break
        }
        if {![regexp {^(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*);$} $line -> direction range name]} {
            close $stream
            fail "cannot read the port declaration '$line' of $module in $netlist"
        }
        lappend declarations [list $direction [string trim $range] $name]
    }
    close $stream
    if {![regexp "^module $module \\(" $header] || [llength $declarations] == 0} {
        fail "no ports of module $module at the head of $netlist"
    }
    return $declarations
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
# that is not routed yet, on the signal layers of the flow (without them the
# estimate put the partition's clock tree 0.6 ns late). A SPEF that misses a loaded net fails the check,
# because the timer would silently keep that net without wire load.
proc read_parasitics {spef args} {
    if {$spef eq "placement"} {
        source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
        set_routing_layers -signal Metal2-Metal5
        estimate_parasitics -placement
        puts "parasitics: placement estimate, not extracted"
        return 0
    }
    require_file $spef "parasitics"
    read_spef_file $spef {*}$args
    return 1
}

# The extraction of a flat layout writes DIVIDER | when a name holds a
# slash. Where the timer has no command to follow it, the annotation check
# catches the nets that were not found.
proc read_spef_file {spef args} {
    set stream [open $spef]
    set header [read $stream 4096]
    close $stream
    if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
        fail "no DIVIDER in the header of $spef"
    }
    set switch [expr {$divider ne "/" && [info commands sta::set_path_divider] ne ""}]
    if {$switch} {
        sta::set_path_divider $divider
    }
    set failed [catch {read_spef {*}$args $spef} message]
    if {$switch} {
        sta::set_path_divider /
    }
    if {$failed} {
        fail "read_spef $spef: $message"
    }
}

# A driver without parasitics counts when its net has a load and is not
# constant: unread outputs, such as the SRAMs' port B data, and tie cells
# are left out.
proc check_annotation {} {
    sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        fail "cannot read the parasitic annotation report"
    }
    set listed 0
    set missing {}
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
            continue
        }
        if {$section ne "unannotated" || [string trim $line] eq ""} {
            continue
        }
        incr listed
        set name [string trim $line]
        set pin [lindex [get_pins -quiet $name] 0]
        if {$pin ne ""} {
            if {[sta::pin_sim_logic_value $pin] in {0 1}} {
                continue
            }
        } else {
            set pin [lindex [get_ports -quiet $name] 0]
        }
        if {$pin eq ""} {
            fail "unannotated driver $name is not in the netlist"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            lappend missing $name
        }
    }
    if {$listed != $count} {
        fail "read $listed of $count unannotated drivers from the annotation report"
    }
    if {[llength $missing] > 0} {
        fail "[llength $missing] loaded drivers have no parasitics: [join [lrange $missing 0 9] {, }]"
    }
    puts "parasitics: every loaded driver annotated ([expr {$count}] unloaded or constant left out)"
}

# Reads the level's SDC for one mode after the parasitics, so that its
# loads and its reference pins are timed on the extracted tree.
# CLOCK_TREE=none times a placed layout with ideal clocks.
proc read_mode {level mode} {
    set sdc [file join [pwd] constraints ${level}_$mode.sdc]
    require_file $sdc "constraints"
    set ::clock_tree_built [expr {!([info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE) eq "none")}]
    if {[catch {read_sdc $sdc} message]} {
        fail "read_sdc $sdc: $message"
    }
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    } else {
        puts "clocks: ideal, the layout has no clock tree"
    }
}
