# Routes the nets named in ROUTE_NETS on a routed layout with every other wire
# held. The router moves neighbouring nets, clock trunks included, whatever
# their wire type, so this scratch session turns each held net into a special
# net whose shapes are special wires. Only the new wiring is taken from its
# DEF, and scripts/splice_nets.py puts that into the layout.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
require_env {DEF_IN DEF_OUT ROUTE_NETS SIGNAL_LAYERS}

set macros [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef $macros {
    read_lef $lef
}
read_def $::env(DEF_IN)
make_routing_tracks

set block [ord::get_db_block]
set stream [open $::env(ROUTE_NETS)]
set names [lsearch -all -inline -not [split [read $stream] \n] {}]
close $stream
set routed {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "route held: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend routed $net
}
if {[llength $routed] == 0} {
    error "route held: no net to route"
}

# HELD NETS
set shape [odb::dbShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $routed} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "route held: [$net getName] has pins but no wire"
        }
        $net setSpecial
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
            incr held_shapes
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            incr held_shapes
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "route held: $held nets held as $held_shapes special shapes, [llength $routed] nets to route"

# ROUTE
set_routing_layers -signal $::env(SIGNAL_LAYERS)
global_route -verbose
# A marker left between two new nets is repaired by routing again from the
# result, at most twice.
for {set round 0} {$round < 3} {incr round} {
    detailed_route -output_drc $::env(DEF_OUT).drc -verbose 1
    if {![file exists $::env(DEF_OUT).drc]} {
        error "route held: the router wrote no report"
    }
    set report [open $::env(DEF_OUT).drc]
    set markers [regexp -all -line {^violation type:} [read $report]]
    close $report
    puts "route held: $markers violations after round [expr {$round + 1}]"
    if {$markers == 0} {
        break
    }
}
if {$markers > 0} {
    error "route held: the new wiring has $markers violations, see $::env(DEF_OUT).drc"
}
set open {}
foreach net $routed {
    if {[$net getWire] eq "NULL"} {
        lappend open [$net getName]
    }
}
fail_on $open "route held, nets left without wire"

# Only the new wiring is read from this DEF. The held shapes are dropped
# first, because a special wire of odd width cannot be written.
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getName] ni {VDD VSS}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}
write_def $::env(DEF_OUT)
