# Clean-up detailed route after the held-wire route of ECO_MODE=swap_buffer
#
# flow/eco_route.py routes the ECO's nets in a scratch database in which every
# other net is special, and the detailed router does not check every rule
# between its new wires and those special wires: in run rtt_tile-13 sign-off
# found 1,113 violations of the technology LEF's rules (corner spacing,
# end-of-line keep-out and spacing, metal spacing) and 336 of the kit's DRC
# deck, nearly all between a new wire and a held one. Here the copied
# database, in which every net is regular again, is routed once more in
# detail. Every net keeps its wire as a starting point: the router's first
# three passes route only nets without wires (there are none) and check the
# whole die, and the later passes rip up and route again only the nets in
# the worker regions that hold violations. The step fails unless the route
# ends with no violation.
#
# Limit, measured beside run rtt_tile-14 (runs/rtt_tile-14.rst): on run
# rtt_tile-13's copied database, the first pass of this route reported 2
# corner-spacing violations, where drt::check_drc, the checker that
# sign-off's routing check runs, found 1,040 on that run's final database
# (sign-off kept 963 of them). As the router's source reads, its first three
# passes take the wires that a database already holds as fixed, and its
# corner-spacing check skips a pair of fixed shapes; the later passes visit
# only regions that hold violations found so far. Most of those corners would
# therefore stay. The step has not run to its end.
#
# ECO_MODE=swap_reroute runs it too, on the database of flow/eco_reroute.tcl,
# whose wires the router laid with every other wire regular: in experiment
# G3 (runs/eco-reroute-1.rst) a new session of the router took the 188
# violations that G2's route left to none in its first pass.
#
# Reads ECO_CLEANUP_IN (5_eco_spliced.odb unless set), writes
# 5_eco_cleaned.odb, for flow/eco_fill.tcl. ECO_CLEANUP_THREADS,
# ECO_CLEANUP_END_ITER, ECO_ROUTE_SIGNAL, ECO_ROUTE_CLOCK and OR_SEED come
# from flow/eco.mk.

source $::env(SCRIPTS_DIR)/load.tcl
set input 5_eco_spliced.odb
if {[info exists ::env(ECO_CLEANUP_IN)] && $::env(ECO_CLEANUP_IN) ne ""} {
  set input $::env(ECO_CLEANUP_IN)
}
load_design $input 5_eco_in.sdc
puts "eco_cleanup: read $input"

set_thread_count $::env(ECO_CLEANUP_THREADS)
set_routing_layers -signal $::env(ECO_ROUTE_SIGNAL) -clock $::env(ECO_ROUTE_CLOCK)
set drc $::env(REPORTS_DIR)/5_eco_cleanup_drc.rpt
file delete -force $drc
puts "eco_cleanup: [clock format [clock seconds] -format %H:%M:%S] detailed route, at most $::env(ECO_CLEANUP_END_ITER) passes"
detailed_route -output_drc $drc -output_maze $::env(REPORTS_DIR)/5_eco_cleanup_maze.log \
  -or_seed $::env(OR_SEED) -droute_end_iter $::env(ECO_CLEANUP_END_ITER) -verbose 1

# The router writes its report at the end of the route, empty when no
# violation is left; a missing report fails the step, as does any violation.
if {![file exists $drc]} {
  utl::error FLW 45 "eco_cleanup: the detailed route wrote no $drc"
}
set violations 0
set source [open $drc r]
while {[gets $source line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $source
if {$violations > 0} {
  utl::error FLW 43 "eco_cleanup: $violations violations left after the detailed route ($drc)"
}
if {![design_is_routed]} {
  utl::error FLW 44 "eco_cleanup: the design has unrouted nets"
}
puts "eco_cleanup: [clock format [clock seconds] -format %H:%M:%S] detailed route clean"
orfs_write_db $::env(RESULTS_DIR)/5_eco_cleaned.odb
puts "eco_cleanup: [clock format [clock seconds] -format %H:%M:%S] done"
