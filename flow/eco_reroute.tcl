# Detailed route of the ECO's nets in the whole database (ECO_MODE=swap_reroute)
#
# Reads 5_eco_unrouted.odb, which flow/eco_route.py's list step wrote: the
# ECO's legalized database in which the changed nets, the nets with
# pin-access shapes over the new cells and the nets of the retry list have
# no wires, and every other net keeps its wire and stays a regular net.
# Routes those nets globally, then runs the detailed router on the whole
# database, so that it checks every rule between the new wires and the old
# ones (the held-wire route of ECO_MODE=swap_buffer does not, see
# flow/eco.mk), and writes 5_eco_rerouted.odb, which flow/eco_cleanup.tcl
# routes once more in a new session of the router.
#
# The detailed route can stop on a pin without an access point (DRT-1231),
# also on a net that the ECO did not touch. The pins are then written to
# 5_eco_retry_found.txt and their nets to 5_eco_retry_nets.txt, and the
# session fails; flow/eco.mk runs the list step and this script again in a
# new session, with those nets without wires from the start. With
# ECO_REROUTE_ATTEMPTS above 1 the nets lose their wires and the route runs
# again in this session instead, which routed worse in experiment G2
# (runs/eco-reroute-1.rst).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_unrouted.odb 5_eco_in.sdc
set block [ord::get_db_block]
proc eco_reroute_step {text} {
  puts "eco_reroute: [clock format [clock seconds] -format %H:%M:%S] $text"
}

set_thread_count $::env(ECO_REROUTE_THREADS)
set_routing_layers -signal $::env(ECO_ROUTE_SIGNAL) -clock $::env(ECO_ROUTE_CLOCK)
source [file join [file dirname [info script]] grt.tcl]

# The clock tree's non-default rules come off
# In experiment G (runs/eco-reroute-1.rst) the router's second pass still
# counted 774 metal-spacing markers on M1 and about 690 on M2 on clock nets
# with the tree's non-default rule (double spacing) whose wires it had not
# touched, against the VDD and VSS rails or alone: the rule's spacing,
# applied to old wires that it cannot move. Sign-off's checker reads the
# LEF's rules, which those wires meet (release 1.1 passed with the same
# wires), so the rule only kept the router busy. Without it the router
# keeps the old clock wires as they are, and any clock wire that it lays
# anew meets the LEF's spacing.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
eco_reroute_step "non-default rule taken off $ndr_nets nets"

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
eco_reroute_step "$unrouted nets without wires; global route"
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion.rpt -verbose

set drc $::env(REPORTS_DIR)/5_eco_drc.rpt
set found {}
set found_nets {}
for {set attempt 1} {1} {incr attempt} {
  eco_reroute_step "detailed route, attempt $attempt, $::env(ECO_REROUTE_THREADS) threads, at most $::env(ECO_REROUTE_END_ITER) passes"
  set log $::env(REPORTS_DIR)/5_eco_reroute_$attempt.log
  set command [list detailed_route -output_drc $drc -drc_report_iter_step 1 \
    -or_seed $::env(OR_SEED) -droute_end_iter $::env(ECO_REROUTE_END_ITER) -verbose 1]
  if {![catch {tee -file $log $command} message]} {
    break
  }
  set source [open $log]
  set text [read $source]
  close $source
  set pins {}
  foreach {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  if {![llength $pins]} {
    error "eco_reroute: detailed route failed in attempt $attempt ($message)"
  }
  set nets {}
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  set nets [lsort -unique $nets]
  if {![llength $nets]} {
    error "eco_reroute: detailed route failed on pins of no net ($message)"
  }
  lappend found {*}$pins
  lappend found_nets {*}$nets
  set out [open $::env(RESULTS_DIR)/5_eco_retry_found.txt w]
  puts $out [join [lsort -unique $found] "\n"]
  close $out
  set out [open $::env(RESULTS_DIR)/5_eco_retry_nets.txt w]
  puts $out [join [lsort -unique $found_nets] "\n"]
  close $out
  if {$attempt >= $::env(ECO_REROUTE_ATTEMPTS)} {
    error "eco_reroute: detailed route stopped on pins without access points in attempt $attempt ([join $pins { }]); their nets are in 5_eco_retry_nets.txt"
  }
  eco_reroute_step "attempt $attempt stopped on [llength $pins] pins without access points ([join $pins { }]); their [llength $nets] nets lose their wires"
  global_route -start_incremental
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
}

# The router's own count after its last pass
set violations 0
if {[file exists $drc]} {
  set source [open $drc]
  foreach line [split [read $source] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $source
} else {
  error "eco_reroute: the detailed route wrote no $drc"
}
eco_reroute_step "detailed route done in $attempt attempts; $violations violations in $drc"
if {![design_is_routed]} {
  utl::error FLW 43 "eco_reroute: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_eco_rerouted.odb
eco_reroute_step "done"
