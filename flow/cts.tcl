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

# Split a group of clock pins until each part is small and compact
proc leaf_groups {pins span count} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign $pin name x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $count && $width + $height <= $span} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $span $count] \
    [leaf_groups [lrange $sorted $half end] $span $count]]
}

# Give clock sinks far from their leaf driver a buffer of their own
# The tree builder clusters no sinks under a clock with 200 sinks or fewer, so
# the H-tree of such a gated clock ends in buffers at its branch points, which
# can lie 80 um from the registers that they drive. Each far leaf's sinks are
# split into compact groups and every group is given a buffer at its centre.
# Ungated leaves are clustered by the tree builder and keep their latency.
proc cluster_far_leaves {reach span count} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set pins {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        set leaf 0
        break
      }
      if {![$master isSequential]} {
        # Skip the tree builder's dummy loads, which drive nothing
        set drives 0
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
            set drives 1
          }
        }
        if {$drives} {
          set leaf 0
          break
        }
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
    if {!$leaf || $driver eq "" || ![llength $pins] || [llength [$net getBTerms]]} continue
    if {[clock_source_port $net] ne ""} continue
    lassign [$driver getAvgXY] found dx dy
    set reach_max 0.0
    foreach pin $pins {
      lassign $pin name x y
      set distance [expr {abs($x - $dx / $dbu) + abs($y - $dy / $dbu)}]
      if {$distance > $reach_max} { set reach_max $distance }
    }
    if {$reach_max > $reach} {
      lappend far [list [$net getName] $pins $reach_max]
    }
  }

  set index 0
  foreach entry $far {
    lassign $entry name pins reach_max
    set groups [leaf_groups $pins $span $count]
    foreach group $groups {
      set loads {}
      set sx 0.0
      set sy 0.0
      foreach pin $group {
        lassign $pin pin_name x y
        lappend loads [get_pins $pin_name]
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set size [llength $group]
      set cell [expr {$size <= 8 ? "BUFx4_ASAP7_75t_L" : ($size <= 20 ? "BUFx8_ASAP7_75t_L" : "BUFx12_ASAP7_75t_L")}]
      insert_buffer -buffer_cell $cell -load_pins $loads \
        -location [list [expr {$sx / $size}] [expr {$sy / $size}]] \
        -buffer_name leaf_cluster_buffer_$index -net_name leaf_cluster_net_$index
      incr index
    }
    puts [format "cts: %s reached %.1f um, %d sinks in %d groups" $name $reach_max [llength $pins] [llength $groups]]
  }
  return $index
}

# Port register balance, shared with the routed-database ECO
source [file join [file dirname [info script]] port_balance.tcl]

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
      if {![regexp {clk$} [[$iterm getMTerm] getName]]} continue

      # Take off the macro's clock gate in its place
      # A gate that clocks only this macro goes where the macro's clock pin
      # would go, so that the macro stays clocked with its leaf's registers.
      set gate ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
          set gate [$other getInst]
        }
      }
      if {$gate ne "" && [llength [$net getITerms]] == 2} {
        set gate_clock [$gate findITerm CLK]
        lappend ::sram_clock_pins [list [$gate getName] CLK [clock_source_port [$gate_clock getNet]]]
        $gate_clock disconnect
        continue
      }

      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [clock_source_port $net]]
      $iterm disconnect
    }
  }
  puts "cts: [llength $::sram_clock_pins] SRAM clock pins and macro clock gates taken off for the tree"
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
  set gate_groups [dict create]
  dict for {key pins} $sram_pins {
    lassign $key name port
    set inst [$block findInst $name]
    set iterm [$inst findITerm [lindex $pins 0]]
    lassign [$iterm getAvgXY] found px py

    # Move a macro clock gate to its macro's clock pin
    set macro_pins {}
    if {[string match ICG* [[$inst getMaster] getName]]} {
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
          lassign [$load getAvgXY] found px py
          lappend macro_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
    }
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
        set leaf_buffer [$leaf_iterm getInst]
        set feed [get_nets -quiet -of_objects [get_pins [$leaf_buffer getName]/A]]
      }
    }
    if {![llength $feed]} {
      utl::error FLW 31 "the leaf buffer of [$best getName] has no input net"
    }

    # Hang a macro clock gate beside the leaf's feed buffer
    # The gate and the buffer below it take about one buffer level more than a
    # leaf buffer, so the gate stands beside the buffer that feeds the leaf and
    # shares that buffer's input net. Moved to the macro instead, its clock
    # wire loaded that net with 56 fF in run rtt_tile-8's first tree.
    set gate [string match ICG* [[$inst getMaster] getName]]
    if {$gate} {
      set feed_driver [get_pins -quiet -of_objects $feed -filter "direction==output"]
      if {[llength $feed_driver] == 1 && [string match BUF* [get_property [get_cells -of_objects $feed_driver] ref_name]]} {
        set feed_buffer [sta::sta_to_db_inst [get_cells -of_objects $feed_driver]]
        set feed [get_nets -of_objects [get_pins [get_full_name [get_cells -of_objects $feed_driver]]/A]]
      } else {
        set feed_buffer $leaf_buffer
      }
      lassign [$feed_buffer getLocation] gate_x gate_y
      $inst setLocation $gate_x $gate_y
      dict lappend gate_groups [$feed_buffer getName] $name
    }
    set load_pins {}
    foreach pin $pins {
      connect_pin $feed [get_pins $name/$pin]
      lappend load_pins $name/$pin
    }
    set location [list [expr {$px / double([$block getDbUnitsPerMicron])}] [expr {$py / double([$block getDbUnitsPerMicron])}]]
    if {$gate} {
      lappend sram_buffers [list $macro_pins $location]
    } else {
      lappend sram_buffers [list $load_pins $location]
    }
    puts [format "cts: %s (%s) fed by %s, %.1f um from the leaf" $name [join $pins ", "] [get_full_name $feed] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
  estimate_parasitics -placement
  foreach entry $sram_buffers {
    lassign $entry load_pins location
    set loads [lmap load_pin $load_pins {get_pins $load_pin}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $loads -location $location \
      -buffer_name sram_clock_buffer_$buffer_index -net_name sram_clock_net_$buffer_index
    incr buffer_index
  }

  # One buffer for the macro clock gates beside each feed buffer
  # Hung one by one on the feed net, ten gates (2.06 fF of clock pin each) and
  # their wires loaded clknet_3_7_0 with 30.5 fF in run rtt_tile-8, and the
  # port registers on that net's leaves arrived 46 to 58 ps after the mean at
  # the tree stage. A buffer beside the gates takes their load off the net.
  set group_index 0
  dict for {feed_buffer gates} $gate_groups {
    if {[llength $gates] < 2} continue
    set feed_inst [$block findInst $feed_buffer]
    lassign [$feed_inst getLocation] x y
    set location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [lmap gate $gates {get_pins $gate/CLK}] -location $location \
      -buffer_name sram_gate_buffer_$group_index -net_name sram_gate_net_$group_index
    puts "cts: [llength $gates] macro clock gates beside $feed_buffer behind buffer sram_gate_buffer_$group_index"
    incr group_index
  }

  # Size each macro clock gate to the wire that it drives
  # The gate stands beside the feed buffer and drives the wire to the buffer
  # at its macro's clock pin, 26 to 84 um away. As the RTL's ICGx1 it gave
  # that buffer's input 87 to 244 ps of slew at SS in run rtt_tile-8, which
  # clocked the macros 50 to 165 ps after the port registers, and the ECO's
  # slew step then swapped gates to faster flavours. The smallest size whose
  # output edge stays within 60 ps is taken (ICGx5 at most); the gate's clock
  # pin load is the same for every size.
  estimate_parasitics -placement
  dict for {feed_buffer gates} $gate_groups {
    foreach gate $gates {
      set master [get_property [get_cells $gate] ref_name]
      regexp {_ASAP7_75t_(.*)$} $master -> flavour
      set loads [get_pins -of_objects [get_nets -of_objects [get_pins $gate/GCLK]] -filter "direction==input"]
      foreach size {1 2 3 4 5} {
        set cell ICGx${size}_ASAP7_75t_$flavour
        if {$cell ne [get_property [get_cells $gate] ref_name]} {
          replace_cell [get_cells $gate] $cell
        }
        set slew 0.0
        foreach load $loads {
          set slew [tcl::mathfunc::max $slew [get_property $load slew_max_rise]]
        }
        if {$slew <= 60.0} break
      }
      puts [format "cts: %s as %s, %.1f ps at its loads" $gate $cell $slew]
    }
  }

  # Buffer the far leaves
  estimate_parasitics -placement
  puts "cts: [cluster_far_leaves 30.0 30.0 24] leaf cluster buffers"

  # Time the ports against the built tree
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -placement

  # Bring each group of port registers near the mean arrival
  # Pin moves and buffer removals leave the placement estimates stale.
  proc ::balance_after_moves {} {
    estimate_parasitics -placement
  }
  puts "cts balance: [balance_port_registers 15.0 BUFx4_ASAP7_75t_R port_delay]"

  # Repair setup and hold, then legalize
  repair_timing_helper
  # Legalize, with a wider search if the default one fails
  # Runs rtt_tile-3 and its trial stopped here with DPL-0036 on hold buffers
  # (many in rtt_tile-3, one in the trial) that found no free site within the
  # default 500 sites and 100 rows of where the repair put them.
  if {[catch {detailed_placement} message]} {
    puts "cts: detailed placement failed ($message), trying again with a wider search"
    detailed_placement -max_displacement {3000 600}
  }
  check_placement -verbose
  report_clock_skew
  report_worst_slack -max
  report_worst_slack -min
}
