# Clock arrival at the port registers

source [file join [file dirname [info script]] sta_setup.tcl]

if {!$::clock_tree_built} {
  puts "latency: N/A at $corner, $::env(CHECK_DB) has no clock tree, so there is no arrival to judge"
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

# Read a pin's early or late clock arrival
# A pin that no clock reaches gives no number, and that is a fault.
proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value]} {
    puts "latency: FAIL [get_full_name $pin] has no $side clock arrival ($value)"
    exit 1
  }
  return $value
}

# Hold each port register within 30 ps (CHECK_PORT_LIMIT) of the reference
# The port budgets count from the register nearest the mean arrival, which the
# SDC names by -reference_pin at this corner: its late arrival for -max and its
# early one for -min. Each port register's late arrival is therefore compared
# with the reference's late one and its early arrival with the early one. The
# scan ports keep budgets in func, so the first and last flop of every chain
# count with the clock that shifts it.
set limit [expr {[info exists ::env(CHECK_PORT_LIMIT)] ? $::env(CHECK_PORT_LIMIT) : 30.0}]
set faults 0
foreach {clock patterns} {
  core_clk {ray_in_* node_req_* node_fill_* leaf_out_* leaf_res_* ray_done_* scan_in[*] scan_out[*]}
  apb_clk {apb_p* scan_in[*] scan_out[*]}
} {
  # Find the reference register
  set keys [array names ::clock_arrival::chosen $clock,*]
  if {[llength $keys] != 1} {
    puts "latency: FAIL $clock at $corner: the constraints name [llength $keys] reference registers, not one"
    incr faults
    continue
  }
  set reference $::clock_arrival::chosen([lindex $keys 0])
  set reference_early [arrival $reference min]
  set reference_late [arrival $reference max]
  set mean [mean_clock_arrival $clock]
  puts [format "latency: %-8s at %s: budgets count from %s, early %.1f ps, late %.1f ps (mean of all registers %.1f ps)" \
    $clock $corner [get_full_name $reference] $reference_early $reference_late $mean]

  # Gather the port registers of this clock
  set pins {}
  foreach pin [port_register_clocks $patterns] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_full_name $clocks] eq $clock} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    puts "latency: FAIL $clock at $corner: no port registers found"
    incr faults
    continue
  }

  # Measure each register against the reference
  set early_offsets {}
  set late_offsets {}
  set outside {}
  foreach pin $pins {
    set early [expr {[arrival $pin min] - $reference_early}]
    set late [expr {[arrival $pin max] - $reference_late}]
    lappend early_offsets $early
    lappend late_offsets $late
    set worst [expr {max(abs($early), abs($late))}]
    if {$worst > $limit} {
      lappend outside [list $worst [get_full_name $pin] $early $late]
    }
  }
  puts [format "latency: %-8s at %s: %d port registers, early %+.1f to %+.1f ps, late %+.1f to %+.1f ps from the reference" \
    $clock $corner [llength $pins] [tcl::mathfunc::min {*}$early_offsets] [tcl::mathfunc::max {*}$early_offsets] \
    [tcl::mathfunc::min {*}$late_offsets] [tcl::mathfunc::max {*}$late_offsets]]

  # List the registers outside the window, worst first
  if {[llength $outside]} {
    set outside [lsort -real -decreasing -index 0 $outside]
    foreach entry [lrange $outside 0 9] {
      lassign $entry worst name early late
      puts [format "latency:   %s  early %+.1f ps  late %+.1f ps" $name $early $late]
    }
    puts [format "latency: FAIL %s at %s: %d of %d port registers more than %.0f ps from the reference arrival, worst %s at %.1f ps" \
      $clock $corner [llength $outside] [llength $pins] $limit [lindex $outside 0 1] [lindex $outside 0 0]]
    incr faults
  } else {
    puts [format "latency: %s at %s: every port register within %.0f ps of the reference arrival" $clock $corner $limit]
  }
}

if {$faults} {
  puts "latency: FAIL at $corner"
  exit 1
}
puts "latency: PASS at $corner"
exit 0
