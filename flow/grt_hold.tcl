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
# back. In run rtt_tile-11's trial of this stage the stage's own repair ended
# at 15.0 ps, legalization left 18 endpoints under the margin (worst 7.9 ps at
# FF), and one round of 18 buffers read 14.6 ps after its own legalization.
# A margin of 20 ps found 5,086 endpoints under it, more than the stage can
# repair in its time.
set margin $::env(HOLD_SLACK_MARGIN)
for {set round 1} {$round <= 3} {incr round} {
  set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "grt hold: round %d, worst hold %.1f ps" $round $worst]
  if {$worst >= $margin} {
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
