# Fill cells and checks after the held-wire route of ECO_MODE=swap_buffer
#
# Reads the database that flow/eco_cleanup.tcl wrote (the ECO's legalized
# database with the changed nets' new wires, routed clean in the context of
# every other wire), places the fill cells again,
# connects the supplies and writes 5_route.odb and 5_route.sdc, from which the
# flow's final stage makes the final database and GDS.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_cleaned.odb 5_eco_in.sdc

puts "eco_fill: [clock format [clock seconds] -format %H:%M:%S] fill cells"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 42 "eco_fill: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_eco_in.sdc $::env(RESULTS_DIR)/5_route.sdc
puts "eco_fill: [clock format [clock seconds] -format %H:%M:%S] done"
