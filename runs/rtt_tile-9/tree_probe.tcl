# Tree-stage probe of run rtt_tile-9: port-register arrivals at SS (groups more
# than 20 ps from the mean), macro clock arrivals and each macro clock gate's
# input net and output edge, from placement estimates with clock wires on M5.
# DB=<4_cts.odb> PROJECT=<checkout> FLOW_HOME=<ORFS flow> openroad -no_init -exit tree_probe.tcl
set dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach f [glob $dir/asap7sc7p5t_*_SS_nldm_*.lib*] { read_liberty $f }
foreach m {fakeram7_64x256 fakeram7_128x64 fakeram_256x128 fakeregfile_64x64} { read_liberty $dir/$m.lib }
read_db $::env(DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(PROJECT)/flow/rtt_tile.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source $::env(PROJECT)/flow/port_balance.tcl
proc report_ports {label} {
  set pins [balance_port_pins]
  lassign [balance_spread $pins] least mean most
  puts [format "%s: %d ports %.1f mean %.1f %.1f  (early %.1f late %.1f)" $label [llength $pins] $least $mean $most [expr {$least-$mean}] [expr {$most-$mean}]]
  dict for {net members} [balance_groups $pins] {
    set m [balance_group_mean $members]
    if {abs($m - $mean) > 20} {
      set drv [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"]
      puts [format "  group %-45s %3d regs %+.1f  driver %s %s" $net [llength $members] [expr {$m-$mean}] [get_full_name $drv] [get_property [get_cells -of_objects $drv] ref_name]]
    }
  }
  return $mean
}
set mean [report_ports "ports"]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach it [$inst getITerms] {
    if {![regexp {clk$} [[$it getMTerm] getName]]} continue
    set n [$it getNet]; if {$n eq "NULL"} continue
    set p [get_pins [$inst getName]/[[$it getMTerm] getName]]
    puts [format "macro %-40s %-8s arr %+.1f slew %.1f" [$inst getName] [[$it getMTerm] getName] [expr {[get_property $p arrival_max_rise]-$mean}] [get_property $p slew_max_rise]]
  }
}
foreach icg [get_cells -hierarchical *u_icg] {
  set name [get_full_name $icg]
  if {![regexp {ram|regfile|rf} $name]} continue
  set cp [get_pins $name/CLK]; set gp [get_pins $name/GCLK]
  set cn [get_nets -of_objects $cp]
  set drv [get_pins -of_objects $cn -filter "direction==output"]
  set nl [llength [get_pins -of_objects $cn -filter "direction==input"]]
  set nicg [llength [get_pins -of_objects $cn -filter "direction==input&&lib_pin_name==CLK"]]
  set out [get_pins -of_objects [get_nets -of_objects $gp] -filter "direction==input"]
  lassign [[sta::sta_to_db_inst $icg] getLocation] x y
  set ol ""
  foreach o $out { set db [sta::sta_to_db_pin $o]; lassign [$db getAvgXY] ok ox oy; append ol [format " %s(%.0f um)" [get_full_name $o] [expr {(abs($ox-$x)+abs($oy-$y))/double($dbu)}]] }
  puts [format "gate %-55s %s in-net %s (%s, %d loads, %d ICG) out slew %.1f ->%s" $name [get_property $icg ref_name] [get_full_name $cn] [get_full_name $drv] $nl $nicg [get_property [lindex $out 0] slew_max_rise] $ol]
}
