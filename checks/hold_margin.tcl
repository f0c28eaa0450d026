# Hold margin by endpoint

source [file join [file dirname [info script]] sta_setup.tcl]

if {![info exists ::env(HOLD_OUT)]} {
  puts "hold: HOLD_OUT is not set"
  exit 1
}
set margin 15.0
if {[info exists ::env(HOLD_MARGIN)]} {
  set margin $::env(HOLD_MARGIN)
}

# List the margin's misses, or the worst HOLD_WORST endpoints whatever their slack
report_worst_slack -min -digits 2
set worst 0
if {[info exists ::env(HOLD_WORST)]} {
  set worst $::env(HOLD_WORST)
}
if {$worst > 0} {
  set paths [find_timing_paths -path_delay min -group_path_count $worst -endpoint_path_count 1 -sort_by_slack]
} else {
  set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
}

# Name the cause of each
set counts [dict create]
set below 0
set out [open $::env(HOLD_OUT) w]
puts $out "endpoint\tslack_ps\tarrival_ps\trequired_ps\tstartpoint\tcells_between\tcause"
foreach path $paths {
  set end_pin [get_property $path endpoint]
  set start_pin [get_property $path startpoint]
  set slack [get_property $path slack]
  set points [get_property $path points]
  set arrival [get_property [lindex $points end] arrival]
  set cells 0
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr cells
    }
  }
  incr cells -1
  if {[get_property $end_pin is_port]} {
    set cause "output port"
  } elseif {[string match fake* [get_property [get_cells -of_objects $end_pin] ref_name]]} {
    set cause "macro input"
  } elseif {[get_property $start_pin is_port]} {
    set cause "input port"
  } elseif {[get_property $end_pin lib_pin_name] eq "SI" && $cells <= 0} {
    set cause "scan link, flop to flop"
  } elseif {[get_property $end_pin lib_pin_name] eq "SI"} {
    set cause "scan link through cells"
  } elseif {[string match ICG* [get_property [get_cells -of_objects $end_pin] ref_name]]} {
    set cause "clock gate enable"
  } else {
    set cause "register data path"
  }
  if {$slack < $margin} {
    dict incr counts $cause
    incr below
  }
  puts $out [format "%s\t%.2f\t%.2f\t%.2f\t%s\t%d\t%s" [get_full_name $end_pin] $slack \
    $arrival [expr {$arrival - $slack}] [get_full_name $start_pin] $cells $cause]
}
close $out

# Report the count by cause
dict for {cause count} $counts {
  puts [format "hold: %6d %s" $count $cause]
}
set label "$::env(CHECK_CORNER) $mode"
if {$below} {
  puts "hold: FAIL $label: $below endpoints under the $margin ps margin, listed in $::env(HOLD_OUT)"
  exit 2
}
puts "hold: PASS $label: every endpoint at $margin ps or more"
