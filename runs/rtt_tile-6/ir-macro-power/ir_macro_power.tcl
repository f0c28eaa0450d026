# Static drop of one supply net of a final database, with the macros' power
# taken two ways. A design experiment on run rtt_tile-6, not a sign-off check.
#
#   IR_NET      VDD or VSS
#   IR_DB       the final database (build/rtt_tile-eco/results/6_final.odb)
#   IR_TSV      sign-off's power/instances.tsv of the same database
#   MACRO_MODE  signoff: each macro draws its Liberty power from the workload
#                        plus the configured macro power, as sign-off counts it
#               spec:    each macro draws the specification's macro power
#                        alone (256x128 2.0 mW, 64x256 1.6 mW, 128x64 0.8 mW,
#                        64x64 two-port 0.6 mW)
#               gated:   as signoff, but each macro's Liberty internal power
#                        (its clock pins') scaled by the share of clock edges
#                        that a clock gate on its enables would pass, read
#                        from IR_DUTY (written by macro_duty.py)
#   IR_OUT      the voltage file to write
#
# Every other instance draws what sign-off's power check wrote. The layer
# resistances are those that sign-off printed in its IR log, and the feed
# points are the [power] sources of signoff/rtt_tile.toml (1.6 um squares
# on M9).
foreach name {IR_NET IR_DB IR_TSV MACRO_MODE IR_OUT} {
  if {![info exists ::env($name)]} {
    puts "ir: $name is not set"
    exit 1
  }
}
if {$::env(MACRO_MODE) ni {signoff spec gated}} {
  puts "ir: MACRO_MODE is not signoff, spec or gated"
  exit 1
}
set duty [dict create]
if {$::env(MACRO_MODE) eq "gated"} {
  set file [open $::env(IR_DUTY)]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 2} {
      dict set duty [lindex $line 0] [lindex $line 1]
    }
  }
  close $file
}
set net_name $::env(IR_NET)
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0.7 }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}
# The specification's macro power, in W
set macro_w {fakeram_256x128 0.002 fakeram7_64x256 0.0016 fakeram7_128x64 0.0008 fakeregfile_64x64 0.0006}
set file [open $::env(IR_TSV)]
gets $file
set watts [dict create]
set macro_total 0.0
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] name cell internal switching leakage total
  if {[dict exists $macro_w $cell]} {
    set base [expr {$::env(MACRO_MODE) eq "spec" ? 0.0 : $total}]
    if {$::env(MACRO_MODE) eq "gated"} {
      if {![dict exists $duty $name]} {
        puts "ir: no clock duty for $name in $::env(IR_DUTY)"
        exit 1
      }
      set base [expr {$internal * [dict get $duty $name] + $switching + $leakage}]
    }
    set total [expr {$base + [dict get $macro_w $cell]}]
    set macro_total [expr {$macro_total + $total}]
  }
  dict set watts $name $total
}
close $file
if {![dict size $watts]} {
  puts "ir: no instance in $::env(IR_TSV)"
  exit 1
}
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    incr matched
  }
}
if {$matched < [dict size $watts]} {
  puts "ir: only $matched of [dict size $watts] instances of the power file found in the database"
  exit 1
}
puts [format "ir: %d instances given power, macros %.1f mW (%s)" $matched [expr {$macro_total * 1e3}] $::env(MACRO_MODE)]
# Feed points: the block pins are replaced by 1.6 um squares at the sources
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
set xs [expr {$net_name eq "VDD" ? {12240 55440 98640 141840 185040 228240} : {30240 73440 116640 159840 203040 246240}}]
foreach x $xs {
  foreach y {22151 62151 102151 142151} {
    odb::dbBox_create $pin [$tech findLayer M9] [expr {$x - 800}] [expr {$y - 800}] [expr {$x + 800}] [expr {$y + 800}]
  }
}
$pin setPlacementStatus FIRM
analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT)
