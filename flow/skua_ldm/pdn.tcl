source [file join [file dirname [info script]] setup.tcl]

read_libraries {} $partition_views
read_def $results/floorplan/${design}_floorplan.def

# SUPPLY NETS
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps feed the rails of the west strip and the east column. The
# partitions block TopMetal1, so the straps over them are left out, and the
# pitch puts one pair in the 50 um strip. TopMetal2 runs across the die at
# 4 um, under the 5 um above which the kit's TM2.bR asks 5 um of spacing, and
# the grid is checked for it.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -spacing 35.60 -pitch 75.60 -offset 10.00
add_pdn_stripe -grid core -layer TopMetal2 -width 4.00 -spacing 26.00 -pitch 60.00 -offset 10.00
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITION GRID
# TopMetal2 joins each partition's TopMetal1 supply pins.
define_pdn_grid -name partitions -macro -cells $partition -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen
check_wide_top_metal VDD VSS

write_def $results/floorplan/${design}_pdn.def
