# Port register balance

# Collect the clock pins of the registers next to the core_clk ports
proc port_register_clock_pins {} {
  set found {}
  foreach port [get_ports {ray_in_* node_req_* node_fill_* leaf_out_* leaf_res_* ray_done_*}] {
    if {[get_property $port direction] eq "input"} {
      foreach pin [get_fanout -from $port -endpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        set inst [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $inst ref_name]]} continue
        set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
        if {[llength $clock_pin]} {
          dict set found [get_full_name $clock_pin] 1
        }
      }
    } else {
      foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        if {[get_property $pin lib_pin_name] ne "CLK"} continue
        dict set found [get_full_name $pin] 1
      }
    }
  }
  return [dict keys $found]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc port_register_spread {names} {
  set arrivals {}
  foreach name $names {
    lappend arrivals [get_property [get_pins $name] arrival_max_rise]
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [median $arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Bring each group of port registers on one clock net near the median arrival
# A late group has the clock gate above it, or for a small group the
# registers themselves, moved to the net that feeds their buffer, which takes
# one buffer out of the path. An early group gets a delay buffer ahead of its
# clock pins, one each round. Other registers on a net stay where they are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_pins [port_register_clock_pins]
set window 12.0
set inserted 0
set moved 0
lassign [port_register_spread $port_pins] least middle most
puts [format "cts balance: %d port registers, arrival %.1f to %.1f ps, median %.1f ps" [llength $port_pins] $least $most $middle]

proc port_register_groups {names} {
  set groups [dict create]
  foreach name $names {
    set pin [get_pins $name]
    dict lappend groups [get_nets -of_objects $pin] [list $name [get_property $pin arrival_max_rise]]
  }
  return $groups
}

proc group_mean {members} {
  set sum 0.0
  foreach member $members {
    set sum [expr {$sum + [lindex $member 1]}]
  }
  return [expr {$sum / [llength $members]}]
}

# Return the net that feeds the buffer driving a net, or nothing
proc feed_net {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} { return "" }
  set cell [get_cells -of_objects $driver]
  if {![string match BUF* [get_property $cell ref_name]]} { return "" }
  return [get_nets -quiet -of_objects [get_pins [get_full_name $cell]/A]]
}

# Find the clock gate above a net, through buffers
proc gate_above {net} {
  for {set level 0} {$level < 8} {incr level} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} { return "" }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} { return $cell }
    if {![string match BUF* [get_property $cell ref_name]]} { return "" }
    set net [get_nets -quiet -of_objects [get_pins [get_full_name $cell]/A]]
    if {![llength $net]} { return "" }
  }
  return ""
}

proc move_pin {pin net} {
  disconnect_pin [get_nets -of_objects $pin] $pin
  connect_pin $net $pin
}

# Lift the clock gates of late groups by one buffer
set target [lindex [port_register_spread $port_pins] 1]
set lifted_gates {}
dict for {net members} [port_register_groups $port_pins] {
  if {[group_mean $members] <= $target + $window} continue
  set gate [gate_above $net]
  if {$gate eq "" || [get_full_name $gate] in $lifted_gates} continue
  set gate_clock [get_pins [get_full_name $gate]/CLK]
  set feed [feed_net [get_nets -of_objects $gate_clock]]
  if {![llength $feed]} continue
  move_pin $gate_clock $feed
  lappend lifted_gates [get_full_name $gate]
}

# Lift small late groups past their leaf buffer
set target [lindex [port_register_spread $port_pins] 1]
dict for {net members} [port_register_groups $port_pins] {
  if {[group_mean $members] <= $target + $window || [llength $members] > 16} continue
  set feed [feed_net $net]
  if {![llength $feed]} continue
  foreach member $members {
    move_pin [get_pins [lindex $member 0]] $feed
    incr moved
  }
}

# Estimate the changed nets again before buffering
estimate_parasitics -placement

# Delay the early groups, one buffer a round
for {set round 0} {$round < 4} {incr round} {
  set target [lindex [port_register_spread $port_pins] 1]
  set changes 0
  dict for {net members} [port_register_groups $port_pins] {
    if {[group_mean $members] >= $target - $window} continue
    set names [lmap member $members {lindex $member 0}]
    set x 0
    set y 0
    foreach name $names {
      lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] - px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set count [llength $names]
    set location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $names] -location $location \
      -buffer_name port_delay_$inserted -net_name port_delay_net_$inserted
    incr inserted
    incr changes
  }
  if {!$changes} break
}

lassign [port_register_spread $port_pins] least middle most
puts [format "cts balance: %d gates and %d registers lifted, %d delay buffers, arrival %.1f to %.1f ps, median %.1f ps" \
  [llength $lifted_gates] $moved $inserted $least $most $middle]
