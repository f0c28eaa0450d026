# Hold endpoints as global routing's repair read them

# Load and route as the global route stage does
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -min -digits 2

# List the fast corner's endpoints under the bound
set out [open $::env(SESSION_OUT) w]
puts $out "endpoint\tslack_ps\tarrival_ps\trequired_ps\tstartpoint"
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $::env(SESSION_BOUND) \
                -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  puts $out [format "%s\t%.2f\t%.2f\t%.2f\t%s" [get_full_name [get_property $path endpoint]] \
    $slack $arrival [expr {$arrival - $slack}] [get_full_name [get_property $path startpoint]]]
}
close $out
puts "session: wrote $::env(SESSION_OUT)"
