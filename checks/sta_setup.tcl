# Timing session for one corner

foreach name {CHECK_DB CHECK_CORNER} {
  if {![info exists ::env($name)]} {
    puts "sta: $name is not set"
    exit 1
  }
}
set corner $::env(CHECK_CORNER)
if {$corner ni {SS FF}} {
  puts "sta: corner $corner is neither SS nor FF"
  exit 1
}

suppress_message STA 1212
suppress_message STA 1140

# Read the kit and macro views of one corner
# Each session loads exactly one corner, because two in one session mix their delays.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    lappend libraries $library_dir/asap7sc7p5t_[format $pattern $vt $corner]
  }
}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram_256x128 fakeregfile_64x64} {
  lappend libraries $library_dir/$macro.lib
}
foreach path $libraries {
  if {![file readable $path]} {
    puts "sta: no Liberty file $path"
    exit 1
  }
}

# Let a held-open clock gate pass the rising edge
# The kit's ICG gives its CLK to GCLK fall arc a condition (ENA or SE), so
# OpenSTA disables the default arc once a mode holds SE at 1, and every
# register behind a clock gate goes untimed. No mode of the SDC holds scan_en
# at 1, but a run-time copy of each register library drops that condition,
# so that the checks time the gated registers as sign-off does.
set mode func
if {[info exists ::env(CHECK_MODE)]} {
  set mode $::env(CHECK_MODE)
}
if {$mode ni {func shift}} {
  puts "sta: mode $mode is neither func nor shift"
  exit 1
}
set liberty_dir $::env(CHECK_PROJECT)/build/checks/liberty
file mkdir $liberty_dir
set timed {}
foreach path $libraries {
  if {![string match *SEQ_* [file tail $path]]} {
    lappend timed $path
    continue
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  set copy $liberty_dir/[file tail $path]
  set handle [open $copy.[pid] w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $copy.[pid] $copy
  puts "sta: [file tail $path]: $count clock gate arcs made unconditional"
  lappend timed $copy
}
foreach path $timed {
  read_liberty $path
}
puts "sta: [llength $libraries] Liberty files at $corner"

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Propagate clocks once a tree is built
set ::clock_tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set ::clock_tree_built 1
    break
  }
}

# Annotate parasitics before the constraints
# The SDC's port budgets take the register nearest the mean clock arrival as
# their reference, so the arrivals must already include the wires.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted, $::env(CHECK_SPEF)"
}

# Read the mode's constraints
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(CHECK_PROJECT)/flow/rtt_tile.sdc
sta::set_analysis_type_cmd on_chip_variation
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "sta: port budgets of [lindex [split $key ,] 0] count from [lindex [split $key ,] 1]"
}

# Estimate wires without a SPEF
if {![info exists parasitics]} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  # Estimate clock wires on M5, as the clock tree step does
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, no SPEF"
}
puts "sta: mode $mode, clock tree [expr {$::clock_tree_built ? {built, clocks propagated} : {not built, ideal clocks}}]"
puts "sta: parasitics $parasitics"
