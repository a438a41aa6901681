set check handoff_netlists
source [file join [file dirname [info script]] .. checks views.tcl]
source [file join [file dirname [info script]] constraints.tcl]
require_env {LEVEL DEF LOGICAL PHYSICAL SHIFT_SDC}

set level $::env(LEVEL)
set partition_lef [expr {[info exists ::env(PARTITION_LEF)] ? $::env(PARTITION_LEF) : ""}]
set partition_lib [expr {[info exists ::env(PARTITION_LIB)] ? $::env(PARTITION_LIB) : ""}]
if {$level eq "skua_ldm" && ($partition_lef eq "" || $partition_lib eq "")} {
    fail "the top needs PARTITION_LEF and PARTITION_LIB"
}

read_lefs $partition_lef
read_liberties slow $partition_lib
require_file $::env(DEF) "layout"
read_def $::env(DEF)
set block [ord::get_db_block]

# PHYSICAL-ONLY CELLS
# Fill, decap, tap, end cap and antenna cells, by their LEF class.
set physical {}
set removed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(CORE_(SPACER|ANTENNACELL|WELLTAP)|ENDCAP.*)$} [$master getType]]} {
        incr removed
        if {[$master getName] ni $physical} {
            lappend physical [$master getName]
        }
    }
}
set instances [llength [$block getInsts]]

# NETLISTS
write_verilog -remove_cells $physical $::env(LOGICAL)
write_verilog -include_pwr_gnd $::env(PHYSICAL)
foreach netlist [list $::env(LOGICAL) $::env(PHYSICAL)] {
    require_file $netlist "netlist"
}
set stream [open $::env(LOGICAL)]
set text [read $stream]
close $stream
foreach master $physical {
    if {[string first "$master " $text] >= 0} {
        fail "$master is still in $::env(LOGICAL)"
    }
}
puts [format "netlists %s: %d instances, %d of them physical-only (%s)" $level $instances $removed [join [lsort $physical] {, }]]

# ABSTRACT
if {[info exists ::env(ABSTRACT)] && $::env(ABSTRACT) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
    require_file $::env(ABSTRACT) "abstract"
}

# SHIFT MODE
# The copied SDC must read from its own folder, with every name found.
read_constraints_without $::env(SHIFT_SDC) {}
puts "pass $check: $level"
