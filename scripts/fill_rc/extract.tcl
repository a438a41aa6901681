# The layout's extraction with the fill as grounded metal, for the fill's
# timing estimate. The same rules and cut resistances as the sign-off
# extraction, so that a run without fill reproduces its values.
foreach name {DEF LEFS SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL fill extraction: $name is not set"
        exit 1
    }
}

# LAYOUT
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
}

# FILL
# Each shape joins a ground net of its own, which the extractor counts as a
# neighbour at zero volts: an upper bound, since floating fill couples in
# series.
set count 0
if {[info exists ::env(FILL_BOXES)] && $::env(FILL_BOXES) ne ""} {
    set net [odb::dbNet_create $block fill_ground]
    $net setSpecial
    $net setSigType GROUND
    set wire [odb::dbSWire_create $net ROUTED]
    set stream [open $::env(FILL_BOXES)]
    while {[gets $stream line] >= 0} {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] != 5} {
            puts "FAIL fill extraction: unreadable line '$line' in $::env(FILL_BOXES)"
            exit 1
        }
        lassign $line name x0 y0 x1 y1
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || $layer eq ""} {
            puts "FAIL fill extraction: no layer $name"
            exit 1
        }
        odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 FILLWIRE
        incr count
    }
    close $stream
    if {$count == 0} {
        puts "FAIL fill extraction: $::env(FILL_BOXES) holds no shape"
        exit 1
    }
}
puts "fill extraction: $count fill shapes"

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(SPEF)
puts "pass fill extraction: $::env(SPEF)"
