# Clock tree hooks

set block [ord::get_db_block]

proc clock_source_port {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    # Nets behind a clock gate are no place for an ungated sink
    if {[string match ICG* [[$inst getMaster] getName]] || [llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
}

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

if {![info exists ::sram_clock_pins]} {
  # Estimate clock wires on M5
  # The platform's clock estimate is 51 ohm/um against 19 on M5, which overbuilds the tree.
  set_wire_rc -clock -layer M5

  # Take the SRAM clock pins off the tree
  # Left on, the tree builder gives the SRAMs a macro tree of their own that
  # arrives far from the registers, and hold repair then runs away.
  set ::sram_clock_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      if {[regexp {clk$} [[$iterm getMTerm] getName]]} {
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [clock_source_port $net]]
        $iterm disconnect
      }
    }
  }
  puts "cts: [llength $::sram_clock_pins] SRAM clock pins taken off for the tree"
} else {
  # Hang each SRAM clock pin on the nearest ungated leaf of its clock's tree
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          incr sinks
        }
      }
    }
    if {$driver eq "" || !$sinks} continue
    set port [clock_source_port $net]
    if {$port eq ""} continue
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list $net $port $x $y]
  }
  # Give each SRAM its own clock buffer beside the leaf buffers
  # The buffer hangs on the net that feeds the nearest ungated leaf buffer, so
  # the macro is clocked with that leaf's registers. Hung on the leaf net
  # itself, 40 um of wire and two clock pins gave 270 ps of slew and clocked
  # the macro 100 ps late, which hold repair then paid for with buffers.
  set sram_pins [dict create]
  foreach entry $::sram_clock_pins {
    lassign $entry name pin port
    dict lappend sram_pins [list $name $port] $pin
  }
  set buffer_index 0
  set sram_buffers {}
  dict for {key pins} $sram_pins {
    lassign $key name port
    set inst [$block findInst $name]
    set iterm [$inst findITerm [lindex $pins 0]]
    lassign [$iterm getAvgXY] found px py
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net leaf_port x y
      if {$leaf_port ne $port} continue
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 30 "no leaf of the $port tree for $name"
    }
    set feed ""
    foreach leaf_iterm [$best getITerms] {
      if {[$leaf_iterm isOutputSignal]} {
        set feed [get_nets -quiet -of_objects [get_pins [[$leaf_iterm getInst] getName]/A]]
      }
    }
    if {![llength $feed]} {
      utl::error FLW 31 "the leaf buffer of [$best getName] has no input net"
    }
    set load_pins {}
    foreach pin $pins {
      connect_pin $feed [get_pins $name/$pin]
      lappend load_pins $name/$pin
    }
    set location [list [expr {$px / double([$block getDbUnitsPerMicron])}] [expr {$py / double([$block getDbUnitsPerMicron])}]]
    lappend sram_buffers [list $load_pins $location]
    puts [format "cts: %s (%s) fed by %s, %.1f um from the leaf" $name [join $pins ", "] [get_full_name $feed] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
  estimate_parasitics -placement
  foreach entry $sram_buffers {
    lassign $entry load_pins location
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $load_pins] -location $location \
      -buffer_name sram_clock_buffer_$buffer_index -net_name sram_clock_net_$buffer_index
    incr buffer_index
  }

  # Time the ports against the built tree
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -placement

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

  # Repair setup and hold, then legalize
  repair_timing_helper
  detailed_placement
  check_placement -verbose
  report_clock_skew
  report_worst_slack -max
  report_worst_slack -min
}
