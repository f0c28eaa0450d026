# Scratch experiment, not part of the project: static drop of one net of
# rtt_tile-5's final database with a changed power grid (PDN_VARIANT).
set net_name $::env(IR_NET)
read_db [expr {[info exists ::env(IR_DB)] ? $::env(IR_DB) : "build/rtt_tile-eco/results/6_final.odb"}]
if {[info exists ::env(IR_LIBS)]} { foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*]] { read_liberty $lib } }
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {$::env(PDN_VARIANT) ne "none"} {
  foreach n {VDD VSS} {
    foreach sw [[$block findNet $n] getSWires] { odb::dbSWire_destroy $sw }
  }
  source $::env(PDN_VARIANT)
  pdngen
}
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0.7 }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}
set extra {fakeram_256x128 0.002 fakeram7_64x256 0.0016 fakeram7_128x64 0.0008 fakeregfile_64x64 0.0006}
set f [open build/signoff/rtt_tile/power/instances.tsv]
gets $f
set watts [dict create]
while {[gets $f line] >= 0} {
  lassign [split $line "\t"] name cell i s l total
  if {[dict exists $extra $cell]} { set total [expr {$total + [dict get $extra $cell]}] }
  dict set watts $name $total
}
close $f
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} { psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]; incr matched }
}
puts "irx: $matched instances given power of [dict size $watts]"
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] { foreach pin [$port getBPins] {
  foreach box [$pin getBoxes] { odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE }
  odb::dbBPin_destroy $pin
} }
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
set xs [expr {$net_name eq "VDD" ? {12240 55440 98640 141840 185040 228240} : {30240 73440 116640 159840 203040 246240}}]
foreach x $xs { foreach y {22151 62151 102151 142151} {
  odb::dbBox_create $pin [$tech findLayer M9] [expr {$x-800}] [expr {$y-800}] [expr {$x+800}] [expr {$y+800}]
} }
$pin setPlacementStatus FIRM
analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT)
