source [file join [file dirname [info script]] setup.tcl]

read_libraries $srams
read_def $results/floorplan/${design}_floorplan.def

# SUPPLY NETS
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails join the TopMetal1 straps, which are the partition's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -spacing 35.60 -pitch 75.60 -offset 13.60
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# Metal5 straps cross the SRAMs' Metal4 supply pins. Every fourth one lies in
# the lowest 47 um, where VDD! runs.
define_pdn_grid -name sram -macro -cells $srams -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -spacing 8.00 -pitch 20.00 -offset 5.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_def $results/floorplan/${design}_pdn.def
