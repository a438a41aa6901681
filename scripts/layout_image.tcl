foreach name {DEF IMAGE} {
    if {![info exists ::env($name)]} {
        error "environment variable $name is not set"
    }
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x*_c2_bm_bist.lef] {
    read_lef $lef
}
if {[info exists ::env(EXTRA_LEFS)]} {
    foreach lef $::env(EXTRA_LEFS) {
        read_lef $lef
    }
}
read_def $::env(DEF)

# cells and macros over the rows, without the grid and signal wires; with
# CLOCK=1 the clock nets' wires on top
set clock [expr {[info exists ::env(CLOCK)] && $::env(CLOCK)}]
set options {}
foreach {control value} [list \
    {Nets/Signal} false {Nets/Clock} [expr {$clock ? "true" : "false"}] {Nets/Power} false {Nets/Ground} false \
    {Tracks/Pref} false {Tracks/Non Pref} false] {
    lappend options -display_option [list $control $value]
}
save_image -width 2000 {*}$options $::env(IMAGE)
