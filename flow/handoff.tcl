# Hand-off views

set results $::env(FLOW_RESULTS)
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the corner's libraries
# One corner per session, because with several loaded the fast view takes the
# slow clock-to-output and hides hold misses at the top.
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
    read_liberty $lib
  }
}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram_256x128 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $results/6_final.odb

# Read the functional constraints without the input driver
# write_timing_model counts a driving cell into every arc, which would make the
# views about 25 ps faster than the layout.
set ::env(SIGNOFF_MODE) func
set ::env(HANDOFF_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the timing view
set view [dict get {SS slow FF fast} $corner]
write_timing_model -library_name rtt_tile_$view $out/rtt_tile_$view.lib

# Write the corner-free views once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/rtt_tile.lef
  write_verilog $out/rtt_tile.v
  file copy -force $results/6_final.spef $out/rtt_tile.spef
  file copy -force $results/6_final.gds $out/rtt_tile.gds
  file copy -force $::env(FLOW_SDC) $out/rtt_tile.sdc
}
