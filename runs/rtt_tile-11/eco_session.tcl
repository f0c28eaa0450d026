# Hold endpoints as the release 1.0 ECO read them

# Load as flow/eco.tcl does
# SESSION_ORDER=sdc_first is release 1.0's order, spef_first the new one.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SESSION_DB) $::env(SESSION_SDC)
set_dont_use $::env(DONT_USE_CELLS)
if {$::env(SESSION_ORDER) eq "spef_first"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
if {$::env(SESSION_ORDER) eq "sdc_first"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
puts "session: $::env(SESSION_ORDER), reference registers [array get ::clock_arrival::chosen]"
report_worst_slack -min -digits 2

# List the worst endpoints at the fast corner
set out [open $::env(SESSION_OUT) w]
puts $out "endpoint\tslack_ps\tarrival_ps\trequired_ps\tstartpoint"
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count $::env(SESSION_WORST) \
                -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  puts $out [format "%s\t%.2f\t%.2f\t%.2f\t%s" [get_full_name [get_property $path endpoint]] \
    $slack $arrival [expr {$arrival - $slack}] [get_full_name [get_property $path startpoint]]]
}
close $out
puts "session: wrote $::env(SESSION_OUT)"
