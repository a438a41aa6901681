# Applies a gate-level patch (ECO_EDITS) to the top's final layout
# in the metal layers alone, and lists the nets whose pins changed.
source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/eco_edits.tcl
require_env {ECO_EDITS ECO_DIR}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $lane_views/$partition.lef
read_def $results/final/${design}.def
make_routing_tracks

# SHUT-IN SPARES
# Spares whose output lies under other nets' wires have no access point
# while those wires are held, so the edits pass over them.
if {[info exists ::env(ECO_SHUT)]} {
    set stream [open $::env(ECO_SHUT)]
    set eco_blocked [lsearch -all -inline -not [split [read $stream] \n] {}]
    close $stream
    puts "eco: [llength $eco_blocked] spares shut in by the held wires"
}

# EDITS
set block [ord::get_db_block]
set before [llength [$block getInsts]]
source $::env(ECO_EDITS)
if {[llength [$block getInsts]] != $before} {
    error "eco: the patch changed the number of cells"
}
puts "eco: [llength $eco_used] spares used, [llength $eco_changed] nets changed"

# CHECKS
# No input of a used spare floats, and no changed net drives more than the
# fanout limit.
set findings {}
foreach name $eco_used {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[eco_is_input $iterm] && [$iterm getNet] eq "NULL"} {
            lappend findings "$name/[[$iterm getMTerm] getName] floats"
        }
    }
}
foreach name $eco_changed {
    set net [$block findNet $name]
    if {[eco_loads $net] > $eco_leaf_fanout} {
        lappend findings "$name drives [eco_loads $net] loads"
    }
}
fail_on $findings "eco connections"

# NETS TO ROUTE
# Every changed net loses its wiring. Those left with one pin, a tie whose
# every load was taken, keep none.
set stream [open $::env(ECO_DIR)/eco_nets.txt w]
set routed 0
foreach name [lsort $eco_changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        puts $stream $name
        incr routed
    }
}
close $stream
puts "eco: $routed nets to route"

set stream [open $::env(ECO_DIR)/eco_edits.tsv w]
puts $stream "kind\tcell\tnet\tdetail"
foreach line $eco_log {
    puts $stream $line
}
close $stream
write_def $::env(ECO_DIR)/${design}_edited.def
