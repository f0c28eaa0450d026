# Timing summary of a saved database

set database $::env(SUMMARY_DB)
set corner $::env(SUMMARY_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read one corner's libraries
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
    read_liberty $lib
  }
}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram_256x128 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $database
source $platform/setRC.tcl

# Estimate clock wires on M5, as the clock tree stage does
set_wire_rc -clock -layer M5

# Time with the tree once it exists
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf*]] > 0 || [info exists ::env(SUMMARY_PROPAGATED)]}]
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(SUMMARY_SPEF)]} {
  read_spef $::env(SUMMARY_SPEF)
} elseif {[[ord::get_db_block] getNets] ne "" && [info exists ::env(SUMMARY_GLOBAL_ROUTE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Report slack and the worst paths
puts "summary: $database at $corner, clock tree built $::clock_tree_built"
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
if {$::clock_tree_built} {
  report_clock_skew
}

# Count cells by threshold voltage
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [$master getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    set key [dict get {L LVT R RVT SL SLVT} $flavor]
  } else {
    set key other
  }
  dict incr counts $key
  incr total
}
puts "summary: $total core cells, [join [lmap {key value} $counts {format "%s %d (%.1f%%)" $key $value [expr {100.0 * $value / max($total, 1)}]}] {, }]"
