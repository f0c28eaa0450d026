# Scan insertion

set block [ord::get_db_block]

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc input_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 20 "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# Follow a clock pin back through gates and buffers to its port
proc clock_port {iterm} {
  global clock_port_of
  set net [$iterm getNet]
  set seen {}
  while {1} {
    if {[info exists clock_port_of($net)]} {
      set port $clock_port_of($net)
      break
    }
    lappend seen $net
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      utl::error FLW 21 "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[find_iterm $inst CLK] getNet]
    } else {
      set inputs [input_iterms $inst]
      if {[llength $inputs] != 1} {
        utl::error FLW 22 "clock net [$net getName] is driven by [$inst getName], which is no buffer or gate"
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  foreach visited $seen {
    set clock_port_of($visited) $port
  }
  return $port
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isSequential]} { return 0 }
  return [expr {[llength [input_iterms $inst]] == 1}]
}

# Registers that feed the data input within a few gates
# Buffers and inverters do not count as gates, since placement adds trees of them.
proc registers_before {inst depth} {
  set found {}
  set todo [list [list [[find_iterm $inst D] getNet] 0]]
  set steps 0
  while {[llength $todo] && [incr steps] < 200} {
    set todo [lassign $todo entry]
    lassign $entry net level
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set source [$driver getInst]
    if {[is_register $source]} {
      lappend found $source
      continue
    }
    set next [expr {[is_repeater $source] ? $level : $level + 1}]
    if {$next >= $depth} continue
    foreach input [input_iterms $source] {
      lappend todo [list [$input getNet] $next]
    }
  }
  return $found
}

# The one register that the output feeds through a few gates, if it feeds nothing else
proc only_register_after {inst depth} {
  set found {}
  set todo [list [list [[find_iterm $inst QN] getNet] 0]]
  set steps 0
  while {[llength $todo] && [incr steps] < 200} {
    set todo [lassign $todo entry]
    lassign $entry net level
    if {[llength [$net getBTerms]]} { return "" }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {[is_register $sink]} {
        lappend found $sink
        continue
      }
      set next [expr {[is_repeater $sink] ? $level : $level + 1}]
      if {$next >= $depth} { return "" }
      foreach output [$sink getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend todo [list [$output getNet] $next]
        }
      }
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] == 1} {
    return [lindex $found 0]
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 23 "no port $name"
  }
  return $bterm
}

# Swap plain flops for scan flops, before placement
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[port_net scan_en] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_(\w+)$} $name -> flavour]} {
      set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
      if {$scan_master eq "NULL"} {
        utl::error FLW 24 "SDFHx1_ASAP7_75t_$flavour is not loaded"
      }
      # Rebuild the instance under its own name, since swapMaster needs equal pins
      set instance_name [$inst getName]
      set nets {}
      foreach pin {D CLK QN} {
        dict set nets $pin [[find_iterm $inst $pin] getNet]
      }
      odb::dbInst_destroy $inst
      set scan_flop [odb::dbInst_create $block $scan_master $instance_name]
      dict for {pin net} $nets {
        if {$net ne "NULL"} {
          [find_iterm $scan_flop $pin] connect $net
        }
      }
      [find_iterm $scan_flop SE] connect $scan_enable
      incr swapped
    } elseif {[is_register $inst]} {
      lappend kept "[$inst getName] ($name)"
    }
  }
  puts "scan: $swapped flops swapped to SDFHx1"
  foreach entry $kept {
    if {![string match *DFFASRHQN* $entry]} {
      utl::error FLW 25 "flop left without scan: $entry"
    }
  }
  puts "scan: [llength $kept] reset synchronizer flops kept out of the chains"
}

# Stitch chains by location, after global placement
proc stitch_scan_chains {max_length} {
  set block [ord::get_db_block]

  # Sort scan flops by clock domain
  set flops {}
  array set domain {}
  foreach inst [$block getInsts] {
    if {[is_register $inst]} {
      set domain($inst) [clock_port [find_iterm $inst CLK]]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
  }

  # Pair each synchronizer first stage with the stage it feeds
  # A chain must never end on a first stage, so each one is followed by its second.
  array set follower {}
  set followers {}
  foreach inst $flops {
    set foreign 0
    foreach source [registers_before $inst 4] {
      if {$domain($source) ne $domain($inst)} { set foreign 1 }
    }
    if {!$foreign} continue
    set next [only_register_after $inst 3]
    if {$next ne "" && $domain($next) eq $domain($inst) && [string match SDFH* [[$next getMaster] getName]]} {
      set follower($inst) $next
      lappend followers $next
    }
  }
  puts "scan: [array size follower] synchronizer first stages"

  set by_domain {}
  foreach inst $flops {
    if {$inst ni $followers} {
      dict lappend by_domain $domain($inst) $inst
    }
  }

  # Give each domain enough chains, the spare ones to the largest
  set chains [llength [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
  set domains [lsort [dict keys $by_domain]]
  set counts {}
  set needed 0
  foreach name $domains {
    set size [expr {[llength [dict get $by_domain $name]] + [llength [lsearch -all [lmap inst $followers {set domain($inst)}] $name]]}]
    dict set counts $name [expr {max(1, int(ceil($size / double($max_length))))}]
    dict set sizes $name $size
    incr needed [dict get $counts $name]
  }
  if {$needed > $chains} {
    utl::error FLW 26 "$needed chains needed, $chains scan ports"
  }
  set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $sizes] 0]
  dict incr counts $largest [expr {$chains - $needed}]

  # Order each domain in bands by height, each band out east and back west
  set chain 0
  foreach name $domains {
    set members [lsort -integer -index 2 [lmap inst [dict get $by_domain $name] {concat $inst [location $inst]}]]
    set bands [dict get $counts $name]
    set total [llength $members]
    for {set band 0} {$band < $bands} {incr band} {
      set first [expr {$total * $band / $bands}]
      set last [expr {$total * ($band + 1) / $bands - 1}]
      set slice [lrange $members $first $last]
      set half [expr {[llength $slice] / 2}]
      set outward [lsort -integer -index 1 [lrange $slice 0 [expr {$half - 1}]]]
      set homeward [lsort -integer -decreasing -index 1 [lrange $slice $half end]]
      set order {}
      foreach entry [concat $outward $homeward] {
        set inst [lindex $entry 0]
        lappend order $inst
        if {[info exists follower($inst)]} {
          lappend order $follower($inst)
        }
      }
      connect_chain $chain $order
      puts [format "scan: chain %2d on %-8s %4d flops" $chain $name [llength $order]]
      if {[llength $order] > $max_length} {
        utl::error FLW 27 "chain $chain holds [llength $order] flops"
      }
      incr chain
    }
  }
}

proc connect_chain {index order} {
  set block [ord::get_db_block]
  set previous [[port_net "scan_in\[$index\]"] getNet]
  foreach inst $order {
    set scan_input [find_iterm $inst SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [[find_iterm $inst QN] getNet]
  }

  # Move the output port from its tie cell to the chain's last flop
  set port [port_net "scan_out\[$index\]"]
  set old [$port getNet]
  $port disconnect
  if {$old ne "NULL"} {
    set driver [driver_of $old]
    if {$driver ne "" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $old
    }
  }
  $port connect [port_buffer $index $previous $port]
}

# The flow buffers every output port before the chains exist, so each
# scan_out gets a buffer of its own here: the last flop's output also drives
# logic, and a port must not share a net with it. The buffer stands beside
# the port; detailed placement legalizes it. It is not dont_touch: repair
# then stops when it cannot buffer the net in front of it (RSZ-3006, seen in
# run rtt_tile-6's first start).
set ::scan_port_buffer BUFx2_ASAP7_75t_R

proc port_buffer {index net port} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_port_buffer]
  if {$master eq "NULL"} {
    utl::error FLW 28 "no cell $::scan_port_buffer for the scan output buffers"
  }
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
  set output [odb::dbNet_create $block "scan_out_$index"]
  [find_iterm $buffer A] connect $net
  [find_iterm $buffer Y] connect $output
  set pin [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Swap while plain flops remain, stitch once the scan flops are placed
set plain 0
set placed 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFFHQN* $name]} { incr plain }
  if {[string match SDFH* $name] && [$inst isPlaced]} { incr placed }
}
if {$plain} {
  swap_scan_flops
} elseif {$placed} {
  stitch_scan_chains 1000
}
