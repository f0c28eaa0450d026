# Clock insertion delay at the port registers

source [file join [file dirname [info script]] sta_setup.tcl]

if {!$::clock_tree_built} {
  puts "latency: $::env(CHECK_DB) has no clock tree, so there is no insertion delay to report"
  exit 0
}
report_wns -digits 1

# Collect the clock pins of registers next to the ports
proc port_register_clocks {patterns} {
  set inputs {}
  set outputs {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set found {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      if {[get_property $pin is_port]} continue
      set inst [get_cells -of_objects $pin]
      if {[string match ICG* [get_property $inst ref_name]]} continue
      set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
      if {[llength $clock_pin]} {
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {[get_property $pin is_port]} continue
      if {[get_property $pin lib_pin_name] ne "CLK"} continue
      dict set found [get_full_name $pin] $pin
    }
  }
  return [dict values $found]
}

# Report each clock at its own ports, and hold each port register within the
# specification's 30 ps of the mean arrival (CHECK_PORT_LIMIT ps). The scan
# ports keep budgets in func, so the first and last flop of every chain count
# with the clock that shifts it.
set limit [expr {[info exists ::env(CHECK_PORT_LIMIT)] ? $::env(CHECK_PORT_LIMIT) : 30.0}]
set faults 0
foreach {clock patterns} {
  core_clk {ray_in_* node_req_* node_fill_* leaf_out_* leaf_res_* ray_done_* scan_in[*] scan_out[*]}
  apb_clk {apb_p* scan_in[*] scan_out[*]}
} {
  set pins {}
  foreach pin [port_register_clocks $patterns] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_full_name $clocks] eq $clock} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    puts "latency: no port registers found for $clock"
    incr faults
    continue
  }
  set early {}
  set late {}
  foreach pin $pins {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  set least [tcl::mathfunc::min {*}$early]
  set most [tcl::mathfunc::max {*}$late]
  set mean 0.0
  foreach low $early high $late {
    set mean [expr {$mean + ($low + $high) / 2.0}]
  }
  set mean [expr {$mean / [llength $pins]}]
  puts [format "latency: %-8s %4d port registers at %s  early %.1f ps  mean %.1f ps  late %.1f ps  spread %.1f ps" \
    $clock [llength $pins] $corner $least $mean $most [expr {$most - $least}]]
  # Skew compares like with like: each late arrival with the mean of the late
  # arrivals (the early ones carry the other side of the derate)
  set mean_late 0.0
  foreach high $late {
    set mean_late [expr {$mean_late + $high}]
  }
  set mean_late [expr {$mean_late / [llength $late]}]
  set over 0
  set worst ""
  set worst_distance 0.0
  foreach pin $pins high $late {
    set distance [expr {abs($high - $mean_late)}]
    if {$distance > $limit} {
      incr over
    }
    if {$distance > $worst_distance} {
      set worst_distance $distance
      set worst [get_full_name $pin]
    }
  }
  if {$over} {
    puts [format "latency: FAIL %s: %d port registers more than %.0f ps from the mean late arrival %.1f ps, worst %s at %.1f ps" \
      $clock $over $limit $mean_late $worst $worst_distance]
    incr faults
  } else {
    puts [format "latency: %s: every port register within %.0f ps of the mean late arrival %.1f ps (worst %.1f ps)" $clock $limit $mean_late $worst_distance]
  }
}
exit [expr {$faults ? 1 : 0}]
