set check handoff_liberty
source [file join [file dirname [info script]] .. checks views.tcl]
source [file join [file dirname [info script]] constraints.tcl]
require_env {LEVEL MODE CORNER DEF SPEF SDC LIBERTY NOTE}

set level $::env(LEVEL)
set mode $::env(MODE)
set role $::env(CORNER)
set partition_lef [expr {[info exists ::env(PARTITION_LEF)] ? $::env(PARTITION_LEF) : ""}]
set partition_lib [expr {[info exists ::env(PARTITION_LIB)] ? $::env(PARTITION_LIB) : ""}]
if {$level eq "skua_ldm" && ($partition_lef eq "" || $partition_lib eq "")} {
    fail "the top needs PARTITION_LEF and PARTITION_LIB"
}

# ONE CORNER
read_lefs $partition_lef
read_liberties $role $partition_lib
require_file $::env(DEF) "layout"
read_def $::env(DEF)
read_spef_file $::env(SPEF)
check_annotation

# MODE
# Port budgets follow the routed tree, as in sign-off. The driving cells are
# left out, or every arc of the model would carry the slow buffer's delay.
if {![regexp "_${mode}\\.sdc$" $::env(SDC)]} {
    fail "$::env(SDC) is not the constraints of the $mode mode"
}
set ::clock_tree_built 1
read_constraints_without $::env(SDC) {set_driving_cell}
set_propagated_clock [all_clocks]
if {[llength $derates_read] == 0} {
    fail "$::env(SDC) sets no derates"
}

write_timing_model -library_name ${level}_${mode}_$role $::env(LIBERTY)
require_file $::env(LIBERTY) "timing model"

# CONDITIONS
proc spef_unit {spef key} {
    set stream [open $spef]
    set header [read $stream 4096]
    close $stream
    if {![regexp -line "^\\*$key\\s+(.+)$" $header -> value]} {
        fail "no $key in the header of $spef"
    }
    return [string trim $value]
}

proc extraction_rules {spef} {
    foreach script [glob -nocomplain -directory [file dirname $spef] *.tcl] {
        set stream [open $script]
        set text [read $stream]
        close $stream
        if {[regexp {"([^"\s]+\.rules)"} $text -> rules]} {
            return $rules
        }
    }
    return "not recorded beside the parasitics"
}

lassign [dict get $corner_names $role] cell_corner sram_corner
set libraries "sg13g2_stdcell_$cell_corner.lib, SRAMs at $sram_corner"
if {$partition_lib ne ""} {
    append libraries ", partition $partition_lib"
}
set stream [open $::env(NOTE) w]
puts $stream "[file tail $::env(LIBERTY)]"
puts $stream "  corner:      $role, $libraries"
puts $stream "  parasitics:  $::env(SPEF) (C_UNIT [spef_unit $::env(SPEF) C_UNIT], R_UNIT [spef_unit $::env(SPEF) R_UNIT])"
puts $stream "  extraction:  [extraction_rules $::env(SPEF)]"
puts $stream "  derates:     applied, as read from the SDC"
foreach derate $derates_read {
    puts $stream "               set_timing_derate $derate"
}
puts $stream "  mode:        $mode, [file tail $::env(SDC)] without its set_driving_cell lines"
puts $stream "  held:        [join [lmap {name value} [lsort -stride 2 $constants_read] {format "%s = %s" $name $value}] {, }]"
set periods [lmap clock [all_clocks] {format "%s %g ns" [get_name $clock] [get_property $clock period]}]
puts $stream "  clocks:      latency propagated through the routed tree ([join $periods {, }])"
close $stream
puts "pass $check: $level $mode $role written to $::env(LIBERTY)"
