# Port register clock balance
#
# Procedures that find the registers on the core_clk port paths and bring each
# group of them on one clock net near the mean arrival. The tree stage
# (flow/cts.tcl) and the routed-database ECO (flow/eco.tcl) source this file.

# Clock pins of the registers next to the core_clk ports
# The scan ports count too: in func they keep their budgets, so the first and
# last flop of each core_clk chain lie on port paths (run rtt_tile-5's
# sign-off found the last flop of chain 8 the latest port register). Chain 0
# is apb_clk's, and its two flops are left out by their clock.
proc balance_port_pins {} {
  set found {}
  foreach port [get_ports {ray_in_* node_req_* node_fill_* leaf_out_* leaf_res_* ray_done_* scan_in[*] scan_out[*]}] {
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
  set core {}
  foreach name [dict keys $found] {
    set clocks [get_property [get_pins $name] clocks]
    if {[llength $clocks] == 1 && [get_full_name $clocks] eq "core_clk"} {
      lappend core $name
    }
  }
  return $core
}

# Hang a late group's clock gate one buffer higher in the tree
# The tree builder gives a gated clock with a dozen sinks an H-tree of two
# levels below its gate, so such a group can arrive 40 ps after the mean
# with every buffer already at its largest size. The gate's clock pin moves
# from its leaf buffer's output to that buffer's input.
proc balance_raise_gate {net} {
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"]
  for {set depth 0} {$depth < 4} {incr depth} {
    if {[llength $driver] != 1} { return 0 }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} break
    if {![string match BUF* $master]} { return 0 }
    set input_net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
    set driver [get_pins -quiet -of_objects $input_net -filter "direction==output"]
  }
  if {![string match ICG* $master] || [get_full_name $cell] in $::balance_raised_gates} { return 0 }
  lappend ::balance_raised_gates [get_full_name $cell]
  set gate_pin [get_pins [get_full_name $cell]/CLK]
  set clock_net [get_nets -of_objects $gate_pin]
  set leaf_driver [get_pins -quiet -of_objects $clock_net -filter "direction==output"]
  if {[llength $leaf_driver] != 1} { return 0 }
  set leaf [get_cells -of_objects $leaf_driver]
  if {![string match BUF* [get_property $leaf ref_name]]} { return 0 }
  set feed [get_nets -of_objects [get_pins [get_full_name $leaf]/A]]
  disconnect_pin $clock_net $gate_pin
  connect_pin $feed $gate_pin
  lappend ::balance_changed_nets [get_full_name $clock_net] [get_full_name $feed]
  return 1
}

# Hang a late group's leaf buffer one buffer higher in the tree
# The tree builder balances every sink of core_clk, not the port registers
# alone, and a leaf at the end of a loaded branch can sit 45 ps after the
# port registers' mean with its buffer at the largest size (run rtt_tile-9's
# tree: clknet_leaf_96, five ray_in registers under clkbuf_4_3, which drove
# 30.8 fF). The leaf buffer's input moves from its feed buffer's output to that
# buffer's input, for a group beyond twice the window only, so that few
# upper nets take a new load; a group that then lands beyond the window on
# the early side is put back. Returns 1 if the leaf stays raised.
proc balance_raise_leaf {net members mean window} {
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"]
  if {[llength $driver] != 1} { return 0 }
  set leaf [get_cells -of_objects $driver]
  if {![string match BUF* [get_property $leaf ref_name]] || [get_full_name $leaf] in $::balance_raised_leaves} { return 0 }
  set leaf_input [get_pins [get_full_name $leaf]/A]
  set feed_net [get_nets -of_objects $leaf_input]
  set feed_driver [get_pins -quiet -of_objects $feed_net -filter "direction==output"]
  if {[llength $feed_driver] != 1} { return 0 }
  set feed [get_cells -of_objects $feed_driver]
  if {![string match BUF* [get_property $feed ref_name]]} { return 0 }
  set upper_net [get_nets -of_objects [get_pins [get_full_name $feed]/A]]
  lappend ::balance_raised_leaves [get_full_name $leaf]
  disconnect_pin $feed_net $leaf_input
  connect_pin $upper_net [get_pins [get_full_name $leaf]/A]
  balance_refresh
  set arrivals [lmap member $members {get_property [get_pins [lindex $member 0]] arrival_max_rise}]
  if {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] < $mean - $window} {
    disconnect_pin $upper_net [get_pins [get_full_name $leaf]/A]
    connect_pin $feed_net [get_pins [get_full_name $leaf]/A]
    balance_refresh
    return 0
  }
  lappend ::balance_changed_nets [get_full_name $feed_net] [get_full_name $upper_net]
  return 1
}

# Least, mean and largest late arrival of a list of clock pins
proc balance_spread {names} {
  set arrivals {}
  foreach name $names {
    lappend arrivals [get_property [get_pins $name] arrival_max_rise]
  }
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [expr {$sum / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}

# Clock pins grouped by the net that clocks them, each with its arrival
proc balance_groups {names} {
  set groups [dict create]
  foreach name $names {
    set pin [get_pins $name]
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] [list $name [get_property $pin arrival_max_rise]]
  }
  return $groups
}

proc balance_group_mean {members} {
  set sum 0.0
  foreach member $members {
    set sum [expr {$sum + [lindex $member 1]}]
  }
  return [expr {$sum / [llength $members]}]
}

# Take a buffer out of a clock net: its loads go to its input net
proc balance_remove_buffer {cell} {
  set in_net [get_full_name [get_nets -of_objects [get_pins $cell/A]]]
  set out_net [get_full_name [get_nets -of_objects [get_pins $cell/Y]]]
  foreach pin [get_pins -of_objects [get_nets $out_net] -filter "direction==input"] {
    set name [get_full_name $pin]
    disconnect_pin $out_net $pin
    connect_pin $in_net [get_pins $name]
  }
  disconnect_pin $in_net [get_pins $cell/A]
  disconnect_pin $out_net [get_pins $cell/Y]
  delete_instance [get_cells $cell]
  delete_net [get_nets $out_net]
  lappend ::balance_changed_nets $in_net
}

proc balance_refresh {} {
  if {[llength [info procs ::balance_after_moves]]} {
    ::balance_after_moves
  }
}

# Bring each group of port registers within the window of the mean
# A late group behind a delay buffer of an earlier balance loses that buffer;
# behind a smaller clock buffer, the buffer is sized up. An early group gets a
# delay buffer ahead of its clock pins, which is taken out again if the group
# then lands beyond the window on the late side. Up to four rounds, each
# against the mean of that round. Returns a summary line.
proc balance_port_registers {window delay_cell prefix} {
  set ::balance_changed_nets {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pins [balance_port_pins]
  if {![llength $pins]} {
    utl::error FLW 40 "balance: no port registers found"
  }
  lassign [balance_spread $pins] least mean most
  set before [format "%d port registers, arrival %.1f to %.1f ps, mean %.1f ps" [llength $pins] $least $most $mean]
  set removed 0
  set upsized 0
  set inserted 0
  set undone 0
  set keep {}
  set ::balance_raised_gates {}
  set ::balance_raised_leaves {}
  for {set round 0} {$round < 4} {incr round} {
    set changes 0
    lassign [balance_spread $pins] least mean most

    # Late groups
    dict for {net members} [balance_groups $pins] {
      if {[balance_group_mean $members] <= $mean + $window} continue
      set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"]
      if {[llength $driver] != 1} continue
      set cell [get_full_name [get_cells -of_objects $driver]]
      set master [get_property [get_cells $cell] ref_name]
      if {[regexp {port_delay} $cell] && [string match BUF* $master]} {
        balance_remove_buffer $cell
        incr removed
        incr changes
      } elseif {[regexp {^BUFx(4|8)_ASAP7_75t_(.*)$} $master -> size flavor]} {
        replace_cell [get_cells $cell] BUFx12_ASAP7_75t_$flavor
        lappend ::balance_changed_nets $net
        incr upsized
        incr changes
      } elseif {[balance_raise_gate $net]} {
        incr changes
      } elseif {[balance_group_mean $members] > $mean + 2 * $window && [balance_raise_leaf $net $members $mean $window]} {
        incr changes
      }
    }
    balance_refresh

    # Early groups
    lassign [balance_spread $pins] least mean most
    set added {}
    dict for {net members} [balance_groups $pins] {
      if {[balance_group_mean $members] >= $mean - $window || $net in $keep} continue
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
      if {[catch {insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $names] -location $location \
                    -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted} message]} {
        puts "balance: no delay buffer for $net: $message"
        lappend keep $net
        continue
      }
      # The tool may append a number to the names: find the buffer from its loads
      set new_net [get_nets -of_objects [get_pins [lindex $names 0]]]
      set cell [get_full_name [get_cells -of_objects [get_pins -of_objects $new_net -filter "direction==output"]]]
      lappend ::balance_changed_nets $net [get_full_name $new_net]
      lappend added [list $cell $names $net]
      incr inserted
      incr changes
    }
    # Undo a delay that overshoots
    foreach entry $added {
      lassign $entry cell names net
      set arrivals [lmap name $names {get_property [get_pins $name] arrival_max_rise}]
      set group_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      if {$group_mean > $mean + $window} {
        balance_remove_buffer $cell
        lappend keep $net
        incr undone
      }
    }
    balance_refresh
    if {!$changes} break
  }

  lassign [balance_spread $pins] least mean most
  return [format "%s; %d delay buffers removed, %d clock buffers sized up, %d clock gates and %d leaf buffers raised, %d delay buffers added and %d of them taken out again; now %.1f to %.1f ps, mean %.1f ps" \
    $before $removed $upsized [llength $::balance_raised_gates] [llength $::balance_raised_leaves] $inserted $undone $least $most $mean]
}
