# Experiment G: run rtt_tile-14's ECO placement (5_eco_placed.odb), every net regular.
# The wires of the route step's 4,402 nets and of the nets of the two pins that stopped
# experiment F (DRT-1231) are destroyed; pin access is run first and the nets of pins on
# wired nets that get no access point lose their wires too; then global route and a
# detailed route of the whole database, 12 threads, a DRC report after every pass.
# Run through ORFS's 'run' target with run rtt_tile-14's ECO work folder's variables, as
# flow/eco.mk runs its scripts, and with G_NETS (that run's 5_eco_routed_nets.txt),
# G_GRT_TCL (flow/grt.tcl) and G_OUT (a folder for the reports and the database).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_placed.odb 5_eco_in.sdc
set block [ord::get_db_block]
proc stamp {} { clock format [clock seconds] -format %H:%M:%S }
set names {}
set f [open $::env(G_NETS)]
foreach name [split [read $f] "\n"] { if {$name ne ""} { lappend names $name } }
close $f
foreach pin {{u_traverse_ctrl.g_slot\[11\].trail_q\[22\]$_DFF_P_/SI} {u_box_lanes.magnitude_a\[134\]$_DFF_P_/SE}} {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  lappend names [[$iterm getNet] getName]
  puts "g: retry pin $pin net [[$iterm getNet] getName]"
}
proc destroy_wires {names} {
  set block [ord::get_db_block]
  set n 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { puts "g: no net $name"; continue }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr n }
  }
  return $n
}
puts "g: [stamp] destroyed [destroy_wires $names] wires of [llength [lsort -unique $names]] nets"
set_thread_count 12
set_routing_layers -signal M2-M7 -clock M4-M7
puts "g: [stamp] pin access"
pin_access
set noap_wired {}
set noap_free 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$iterm getPrefAccessPoints]]} continue
    if {[$net getWire] ne "NULL"} {
      lappend noap_wired [list "[$inst getName]/[[$iterm getMTerm] getName]" [$net getName]]
    } else {
      incr noap_free
    }
  }
}
puts "g: [stamp] pins without preferred access point: [llength $noap_wired] on wired nets, $noap_free on nets to route"
set out [open $::env(G_OUT)/noap.txt w]
foreach item $noap_wired { puts $out [join $item { }] }
close $out
set more {}
foreach line $noap_wired { lappend more [lindex $line 1] }
puts "g: [stamp] destroyed [destroy_wires $more] more wires"
source $::env(G_GRT_TCL)
global_route -congestion_report_file $::env(G_OUT)/congestion.rpt -verbose
puts "g: [stamp] detailed route"
detailed_route -output_drc $::env(G_OUT)/drc.rpt -drc_report_iter_step 1 -or_seed 42 -droute_end_iter 16 -verbose 1
puts "g: [stamp] done"
write_db $::env(G_OUT)/g_route.odb
puts "g: [stamp] written"
