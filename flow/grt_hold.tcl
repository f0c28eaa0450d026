# Global route hold pass

# Re-read the constraints on the routed estimates
# The port budgets then count from the register nearest the mean arrival on
# global-route wires, not on the tree stage's placement estimates.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "grt hold: before the pass"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair hold again after legalization
# Each repair's legalization and incremental route take some of the margin
# back. On run rtt_tile-10's global-route database, with the flow's 10 ps of
# input hold, the first round took FF hold from -9.5 to 15.0 ps with about
# 1,050 buffers and read 11.6 ps after legalization; two more rounds ended at
# 15.0 ps. A margin of 20 ps found 5,086 endpoints under it, more than the
# stage can repair in its time.
set margin $::env(HOLD_SLACK_MARGIN)
for {set round 1} {$round <= 3} {incr round} {
  set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "grt hold: round %d, worst hold %.1f ps" $round $worst]
  if {$worst >= $margin - 1.0} {
    break
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $margin -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
  estimate_parasitics -global_routing
}

# Report the pass
puts "grt hold: after the pass"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
