# Experiment F beside run rtt_tile-14 (runs/rtt_tile-14.rst): the nets of the
# route step's list lose their wires in the ECO's legalized database, every
# other net stays regular with its wire, and the detailed router routes them
# in the whole database. Run through ORFS's 'run' target with the ECO work
# folder's variables, as flow/eco.mk runs flow/eco_cleanup.tcl, and with
#   F_NETS (5_eco_routed_nets.txt of the run), F_GRT_TCL (flow/grt.tcl),
#   F_OUT (a folder for the reports and the routed database)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_placed.odb 5_eco_in.sdc
set block [ord::get_db_block]
set f [open $::env(F_NETS)]
set n 0
foreach name [split [read $f] "\n"] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr n }
}
close $f
puts "full: [clock format [clock seconds] -format %H:%M:%S] destroyed $n wires"
set_thread_count 12
set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(F_GRT_TCL)
global_route -congestion_report_file $::env(F_OUT)/congestion.rpt -verbose
puts "full: [clock format [clock seconds] -format %H:%M:%S] detailed route"
detailed_route -output_drc $::env(F_OUT)/drc.rpt -or_seed 42 -droute_end_iter 30 -verbose 1
puts "full: [clock format [clock seconds] -format %H:%M:%S] done"
write_db $::env(F_OUT)/full_route.odb
