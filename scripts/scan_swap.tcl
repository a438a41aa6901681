# True when the port reaches the net through at most depth gates.
proc net_reaches_port {net port depth} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    if {$depth == 0} {
        return 0
    }
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} {
            continue
        }
        foreach input [[$pin getInst] getITerms] {
            if {[$input isInputSignal] && [net_reaches_port [$input getNet] $port [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# Each flop and plain clock gate is rebuilt on its scan twin under the same
# name, because swapMaster refuses a master with other pins.
proc scan_swap {scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set twins {
        sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
        sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
        sg13g2_dfrbp_1  sg13g2_sdfrbp_1
        sg13g2_dfrbp_2  sg13g2_sdfrbp_2
        sg13g2_lgcp_1   sg13g2_slgcp_1
    }

    set port [$block findBTerm $scan_enable]
    if {$port eq "NULL"} {
        error "scan swap: no port $scan_enable"
    }
    set enable_net [$port getNet]
    if {$enable_net eq "NULL"} {
        set enable_net [odb::dbNet_create $block $scan_enable]
        $port connect $enable_net
    }

    set swapped 0
    set gates 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]

        # The RTL's own gates may open their test enable for more than scan_en,
        # so they are left as they are once scan_en is found in its cone.
        if {$name eq "sg13g2_slgcp_1"} {
            if {![net_reaches_port [[$inst findITerm SCE] getNet] $scan_enable 3]} {
                error "scan swap: clock gate [$inst getName] has no $scan_enable on its test enable"
            }
            incr gates
            continue
        }
        if {![dict exists $twins $name]} {
            continue
        }

        set connections {}
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && ![$pin isSpecial]} {
                lappend connections [[$pin getMTerm] getName] $net
            }
        }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst

        set twin [$db findMaster [dict get $twins $name]]
        set inst [odb::dbInst_create $block $twin $inst_name]
        foreach {pin_name net} $connections {
            [$inst findITerm $pin_name] connect $net
        }
        [$inst findITerm SCE] connect $enable_net
        incr swapped
    }

    puts "scan swap: $swapped cells on their scan twins, $gates clock gates with $scan_enable already"
    return $swapped
}
