# Threshold-voltage swaps on a routed database
#
# The kit's LVT, RVT and SLVT cells of one function and size share their
# footprint and pins, so a swap between flavours keeps every wire. These
# procedures repair hold and balance the port registers' clock arrivals by
# such swaps alone, for an ECO that does not route again. flow/eco.tcl sources
# this file after port_balance.tcl, with both corners and the extracted
# parasitics loaded.

# Flavours from slowest to fastest
set ::vts_order {R L SL}

proc vts_dont_use {master} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# The next slower or faster flavour of a cell, or "" where there is none.
# The flow's dont-use list bars scan flops from synthesis and repair; a
# register that is already in the design may still change flavour (register 1).
proc vts_variant {master direction {register 0}} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base flavour]} {
    return ""
  }
  set index [lsearch $::vts_order $flavour]
  incr index [expr {$direction eq "slower" ? -1 : 1}]
  if {$index < 0 || $index >= [llength $::vts_order]} {
    return ""
  }
  set name ${base}_ASAP7_75t_[lindex $::vts_order $index]
  if {[[ord::get_db] findMaster $name] eq "NULL" || (!$register && [vts_dont_use $name])} {
    return ""
  }
  return $name
}

# Registers, latches and clock gates keep their flavour in the hold repair:
# a swap there moves every path of the cell, and the clock gates sit on the tree
proc vts_is_sequential {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master]
}

proc vts_swap {inst master} {
  replace_cell [get_cells $inst] $master
  set ::vts_swapped($inst) $master
}

# Worst setup slack through a pin; a pin on no constrained path reads a huge
# number, which passes any bound
proc vts_setup_slack {pin} {
  set slack [get_property [get_pins $pin] slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e30
  }
  return $slack
}

# Worst slack in ps (the timer works in seconds)
proc vts_worst {min_max} {
  return [expr {[sta::worst_slack_cmd $min_max] * 1e12}]
}

proc vts_hold_slack {} {
  return [vts_worst min]
}

proc vts_hold_pin {pin} {
  set slack [get_property [get_pins $pin] slack_min]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e30
  }
  return $slack
}

# Data input pins of a register (clock pin aside)
proc vts_register_inputs {inst} {
  set names {}
  foreach pin [get_pins -quiet $inst/*] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin lib_pin_name] eq "CLK"} continue
    lappend names [get_full_name $pin]
  }
  return $names
}

# A launching register to a slower flavour: kept only if setup through its
# output and into its inputs keeps setup_keep, and no input's hold drops below
# the smaller of its slack before and the margin
proc vts_try_register {inst output setup_keep margin} {
  set cell [get_cells $inst]
  set master [get_property $cell ref_name]
  if {![regexp {^(DFF|SDF)} $master]} {
    return 0
  }
  set slower [vts_variant $master slower 1]
  if {$slower eq ""} {
    return 0
  }
  if {[vts_setup_slack $output] < $setup_keep + 5.0} {
    return 0
  }
  set inputs [vts_register_inputs $inst]
  set holds {}
  foreach pin $inputs {
    lappend holds [vts_hold_pin $pin]
  }
  vts_swap $inst $slower
  set keep [expr {[vts_setup_slack $output] >= $setup_keep}]
  foreach pin $inputs hold $holds {
    if {[vts_setup_slack $pin] < $setup_keep || [vts_hold_pin $pin] < min($hold, $margin)} {
      set keep 0
    }
  }
  if {!$keep} {
    vts_swap $inst $master
    unset ::vts_swapped($inst)
    incr ::vts_reverted
    return 0
  }
  set ::vts_hold_from($inst) $master
  return 1
}

# A capturing register to a slower flavour, for an endpoint under the margin
# on a path with no cell to slow, such as an input port through a repeater
# of the slowest flavour to a scan input. The slower register needs more hold
# time on some inputs and less on others, so the swap is kept only if the
# endpoint's hold slack rises, setup through the register's output and into
# each of its inputs keeps setup_keep, and no other input's hold falls below
# the smaller of its slack before and the margin. In run rtt_tile-9's ECO the first
# flop of scan chain 14 (u_ray_state_file.g_slot[11].node_field[6]) missed
# hold at SS by 8.7 ps from scan_in[14] through a BUFx16f in RVT; as RVT the
# flop read -3.8 ps.
proc vts_try_capture {inst endpoint setup_keep margin} {
  set cell [get_cells $inst]
  set master [get_property $cell ref_name]
  if {![regexp {^(DFF|SDF)} $master]} {
    return 0
  }
  set slower [vts_variant $master slower 1]
  if {$slower eq ""} {
    return 0
  }
  set outputs [lmap pin [get_pins -quiet $inst/*] {
    if {[get_property $pin direction] ne "output"} continue
    get_full_name $pin
  }]
  set inputs [vts_register_inputs $inst]
  set holds {}
  foreach pin $inputs {
    lappend holds [vts_hold_pin $pin]
  }
  set before [vts_hold_pin $endpoint]
  vts_swap $inst $slower
  set keep [expr {[vts_hold_pin $endpoint] > $before}]
  foreach pin $outputs {
    if {[vts_setup_slack $pin] < $setup_keep} {
      set keep 0
    }
  }
  foreach pin $inputs hold $holds {
    if {[vts_setup_slack $pin] < $setup_keep || ($pin ne $endpoint && [vts_hold_pin $pin] < min($hold, $margin))} {
      set keep 0
    }
  }
  if {!$keep} {
    vts_swap $inst $master
    unset ::vts_swapped($inst)
    incr ::vts_reverted
    return 0
  }
  set ::vts_hold_from($inst) $master
  return 1
}

# Hold repair by swaps: each round takes the hold paths below the margin and,
# from the endpoint back, swaps the first combinational cell on each that has
# a slower flavour and keeps at least setup_keep ps of setup slack through it
# after the swap. Returns a summary line.
proc vts_repair_hold {margin setup_keep rounds} {
  set total 0
  set registers 0
  set captures 0
  set ::vts_reverted 0
  for {set round 0} {$round < $rounds} {incr round} {
    # Read the paths out before any swap: a swap frees the path objects
    set work {}
    foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 5000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set pins {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
          lappend pins [get_full_name $pin]
        }
      }
      lappend work [list [get_property $path slack] [lreverse $pins]]
    }
    if {![llength $work]} {
      break
    }
    set swaps 0
    array unset seen
    foreach item $work {
      lassign $item slack pins
      # Reversed: the first point is the endpoint, the last the output pin of
      # the register that launches, or the first pin after an input port
      set done 0
      foreach pin [lrange $pins 1 end-1] {
        if {[get_property [get_pins $pin] direction] ne "output"} continue
        set cell [get_cells -of_objects [get_pins $pin]]
        set inst [get_full_name $cell]
        if {[info exists seen($inst)]} continue
        set seen($inst) 1
        if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
        if {[info exists ::vts_slew_keep($inst)]} continue
        set master [get_property $cell ref_name]
        if {[vts_is_sequential $master]} continue
        set slower [vts_variant $master slower]
        if {$slower eq ""} continue
        if {[vts_setup_slack $pin] < $setup_keep + 5.0} continue
        vts_swap $inst $slower
        if {[vts_setup_slack $pin] < $setup_keep} {
          vts_swap $inst $master
          unset ::vts_swapped($inst)
          incr ::vts_reverted
          continue
        }
        set ::vts_hold_from($inst) $master
        incr swaps
        set done 1
        break
      }
      # No combinational cell to slow: the launching register itself
      set output [lindex $pins end]
      if {!$done && [llength $pins] >= 2 && [get_property [get_pins $output] direction] eq "output"} {
        set inst [get_full_name [get_cells -of_objects [get_pins $output]]]
        if {![info exists seen($inst)]} {
          set seen($inst) 1
          if {[vts_try_register $inst $output $setup_keep $margin]} {
            incr swaps
            incr registers
            set done 1
          }
        }
      }
      # Still nothing: the capturing register
      if {!$done && [llength $pins]} {
        set endpoint [lindex $pins 0]
        set inst [get_full_name [get_cells -of_objects [get_pins $endpoint]]]
        if {![info exists captured($inst)]} {
          set captured($inst) 1
          if {[vts_try_capture $inst $endpoint $setup_keep $margin]} {
            incr swaps
            incr captures
          }
        }
      }
    }
    incr total $swaps
    puts [format "vt swap hold round %d: %d paths below %.1f ps, %d cells swapped slower, worst hold %.1f ps" \
            $round [llength $work] $margin $swaps [vts_hold_slack]]
    if {!$swaps} {
      break
    }
  }
  set left [llength [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin]]
  set below [llength [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]]
  return [format "%d cells swapped to a slower flavour, %d of them launching and %d capturing registers (%d tries undone); %d endpoints still below the %.1f ps margin, %d below 0; worst hold %.1f ps" \
            $total $registers $captures $::vts_reverted $left $margin $below [vts_hold_slack]]
}

# The clock buffer that drives a clock pin's net
proc vts_clock_driver {net} {
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $driver]]
}

proc vts_parent {cell} {
  set input [get_pins -quiet $cell/A]
  if {![llength $input]} {
    set input [get_pins -quiet $cell/CLK]
  }
  if {![llength $input]} {
    return ""
  }
  return [vts_clock_driver [get_full_name [get_nets -of_objects $input]]]
}

# The register that the port budgets count from, as the constraints chose it
proc vts_reference_pin {clock} {
  set keys [array names ::clock_arrival::chosen "$clock,*"]
  if {[llength $keys] != 1} {
    utl::error FLW 43 "vt swap balance: the constraints name [llength $keys] reference registers for $clock"
  }
  return [sta::get_full_name $::clock_arrival::chosen([lindex $keys 0])]
}

# Port register balance by swaps: a group on one clock net whose latest
# register lies beyond the target from the late arrival of the register that
# the port budgets count from gets a faster clock buffer, first its own, then
# up to three levels above it (clock gates included) while every port
# register group under that one is late too; an early group gets a slower
# one in the same way, climbing while every port register group under the
# buffer is early. Each round is kept only if setup stays at least
# setup_floor. Returns a summary.
proc vts_balance_ports {target setup_floor rounds} {
  set pins [balance_port_pins]
  if {![llength $pins]} {
    utl::error FLW 42 "vt swap balance: no port registers found"
  }
  set reference [vts_reference_pin core_clk]
  lassign [balance_spread $pins] least mean most
  set center [get_property [get_pins $reference] arrival_max_rise]
  set before [format "%d port registers, arrival %.1f to %.1f ps, mean %.1f ps, reference %s at %.1f ps" \
                [llength $pins] $least $most $mean $reference $center]
  set faster 0
  set slower 0
  set undone 0
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [balance_spread $pins] least mean most
    set center [get_property [get_pins $reference] arrival_max_rise]
    if {$most - $center <= $target && $center - $least <= $target} break
    set groups [balance_groups $pins]
    # Group means by driver, and the buffers above each driver
    # A buffer up to three levels above a late group counts as late when every
    # port register group below it is late.
    # An early buffer likewise has only early groups below it.
    set late_parent [dict create]
    set early_parent [dict create]
    set ancestors [dict create]
    dict for {net members} $groups {
      set driver [vts_clock_driver $net]
      if {$driver eq ""} continue
      set arrivals [lmap member $members {lindex $member 1}]
      set late [expr {[tcl::mathfunc::min {*}$arrivals] > $center + $target / 2.0}]
      set early [expr {[tcl::mathfunc::max {*}$arrivals] < $center - $target / 2.0}]
      set chain {}
      set parent [vts_parent $driver]
      while {$parent ne "" && [llength $chain] < 3} {
        lappend chain $parent
        if {[dict exists $late_parent $parent]} {
          dict set late_parent $parent [expr {$late && [dict get $late_parent $parent]}]
          dict set early_parent $parent [expr {$early && [dict get $early_parent $parent]}]
        } else {
          dict set late_parent $parent $late
          dict set early_parent $parent $early
        }
        set parent [vts_parent $parent]
      }
      dict set ancestors $driver $chain
    }
    set changes {}
    dict for {net members} $groups {
      set driver [vts_clock_driver $net]
      if {$driver eq ""} continue
      set arrivals [lmap member $members {lindex $member 1}]
      if {[tcl::mathfunc::max {*}$arrivals] > $center + $target} {
        set cell $driver
        set master [get_property [get_cells $cell] ref_name]
        set next [vts_variant $master faster [string match ICG* $master]]
        foreach parent [dict get $ancestors $driver] {
          if {$next ne ""} break
          if {![dict get $late_parent $parent]} break
          set cell $parent
          set master [get_property [get_cells $cell] ref_name]
          set next [vts_variant $master faster [string match ICG* $master]]
        }
        if {$next eq "" || [dict exists $changes $cell]} continue
        dict set changes $cell [list $master $next]
      } elseif {[tcl::mathfunc::min {*}$arrivals] < $center - $target} {
        set cell $driver
        set master [get_property [get_cells $cell] ref_name]
        set next [vts_variant $master slower [string match ICG* $master]]
        foreach parent [dict get $ancestors $driver] {
          if {$next ne ""} break
          if {![dict get $early_parent $parent]} break
          set cell $parent
          set master [get_property [get_cells $cell] ref_name]
          set next [vts_variant $master slower [string match ICG* $master]]
        }
        if {$next eq "" || [dict exists $changes $cell]} continue
        dict set changes $cell [list $master $next]
      }
    }
    if {![dict size $changes]} break
    dict for {cell pair} $changes {
      vts_swap $cell [lindex $pair 1]
    }
    set setup [vts_worst max]
    if {$setup < $setup_floor} {
      dict for {cell pair} $changes {
        vts_swap $cell [lindex $pair 0]
      }
      incr undone [dict size $changes]
      puts [format "vt swap balance round %d: %d swaps undone, setup would be %.1f ps" $round [dict size $changes] $setup]
      break
    }
    dict for {cell pair} $changes {
      if {[vts_variant [lindex $pair 0] faster] eq [lindex $pair 1]} {
        incr faster
      } else {
        incr slower
      }
    }
    lassign [balance_spread $pins] least mean most
    set center [get_property [get_pins $reference] arrival_max_rise]
    puts [format "vt swap balance round %d: %d swaps, now %.1f to %.1f ps, mean %.1f ps, reference %.1f ps, setup %.1f ps" \
            $round [dict size $changes] $least $most $mean $center $setup]
  }
  lassign [balance_spread $pins] least mean most
  set center [get_property [get_pins $reference] arrival_max_rise]
  return [format "%s; %d clock buffers swapped faster, %d slower, %d undone for setup; now %.1f to %.1f ps, mean %.1f ps, reference %.1f ps" \
            $before $faster $slower $undone $least $most $mean $center]
}

# Setup after the hold swaps
# A swap is kept only if setup through the swapped cell stays above its bound,
# but a slower flavour also changes the load on the cell's driver, and so the
# paths through that driver's other loads. In run rtt_tile-6 the hold swaps
# took setup from +6.4 to -5.6 ps that way. This takes back hold swaps on or
# beside the worst setup path (its cells and the other loads of its nets)
# until setup is at least floor ps, or no hold swap is left there. Setup is
# read after a full timing update: in run rtt_tile-9's ECO the incremental
# reading gave -925.7 ps here, and two hold swaps were taken back on such
# readings. Returns a
# summary line.
proc vts_restore_setup {floor rounds} {
  set undone 0
  for {set round 0} {$round < $rounds} {incr round} {
    set setup [vts_full_setup]
    if {$setup >= $floor} break
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set near {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      lappend near [get_full_name [get_cells -of_objects $pin]]
      if {[get_property $pin direction] eq "output"} {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
          lappend near [get_full_name [get_cells -of_objects $load]]
        }
      }
    }
    set found 0
    foreach inst [lsort -unique $near] {
      if {[info exists ::vts_hold_from($inst)]} {
        vts_swap $inst $::vts_hold_from($inst)
        unset ::vts_hold_from($inst)
        unset ::vts_swapped($inst)
        incr found
      }
    }
    if {!$found} {
      return [format "setup %.1f ps, no hold swap on or beside its worst path; %d swaps taken back" $setup $undone]
    }
    incr undone $found
  }
  return [format "setup %.1f ps, worst hold %.1f ps; %d hold swaps taken back" [vts_worst max] [vts_hold_slack] $undone]
}

# Slew repair by swaps
# A slower flavour drives a slower edge, and the sign-off's slew limit (the
# SDC's set_max_transition) is judged on its own extraction, which reads a
# little apart from the flow's. In run rtt_tile-6 two pins on one net of
# fanout 27 (a BUFx5 in LVT) read 250.1 ps against 250, and eleven more on such
# nets lay within 10 ps of the limit. This swaps the driver of each pin whose
# slew exceeds target ps to its next faster flavour, as long as hold through
# the driver's output stays at least the smaller of its slack before and 0,
# and keeps the hold repair off the cells it swapped. The SDC's limit is put
# back afterwards. Returns a summary line.
proc vts_slew_pins {target} {
  set_max_transition $target [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition $::vts_slew_limit [current_design]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      lappend pins [list $pin $slew]
    } elseif {[string match *VIOLATED* $line]} {
      puts "vt swap slew: unparsed line: $line"
      exit 1
    }
  }
  return $pins
}

# Worst setup slack after a full timing update
# The incremental update after a swap has read wrong worst slacks in this
# session (-567.6 ps in run rtt_tile-6's trial, -967.2 ps after a clock gate
# was swapped and swapped back on run rtt_tile-8's database, where sign-off
# read +6.4 and +5.3 ps).
proc vts_full_setup {} {
  sta::find_timing -full_update
  return [vts_worst max]
}

proc vts_repair_slew {sdc target rounds} {
  # The sign-off limit, as the SDC sets it for the whole design
  set ::vts_slew_limit ""
  set file [open $sdc]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} $line -> value]} {
      set ::vts_slew_limit $value
    }
  }
  close $file
  if {$::vts_slew_limit eq ""} {
    puts "vt swap slew: no set_max_transition on the design in $sdc"
    exit 1
  }
  set swaps 0
  set stuck {}
  for {set round 0} {$round < $rounds} {incr round} {
    set pins [vts_slew_pins $target]
    if {![llength $pins]} {
      break
    }
    set round_swaps 0
    array unset seen
    set stuck {}
    foreach item $pins {
      lassign $item name slew
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        lappend stuck "$name (a port)"
        continue
      }
      set driver ""
      foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set driver $candidate
      }
      if {$driver eq ""} {
        lappend stuck "$name (driven by a port)"
        continue
      }
      set cell [get_cells -of_objects $driver]
      set inst [get_full_name $cell]
      if {[info exists seen($inst)]} continue
      set seen($inst) 1
      set master [get_property $cell ref_name]
      set faster [vts_variant $master faster [vts_is_sequential $master]]
      if {$faster eq "" || [[sta::sta_to_db_inst $cell] isDoNotTouch]} {
        lappend stuck "$name ($inst, $master)"
        continue
      }
      set driver_name [get_full_name $driver]
      set hold_before [vts_hold_pin $driver_name]
      set setup_before [vts_full_setup]
      vts_swap $inst $faster
      set hold_after [vts_hold_pin $driver_name]
      if {$hold_after < 0.0 && $hold_after < $hold_before} {
        vts_swap $inst $master
        unset ::vts_swapped($inst)
        lappend stuck "$name ($inst, hold [format %.1f $hold_after] ps in $faster)"
        continue
      }
      # Setup guard. In run rtt_tile-8 this step swapped the write clock gate
      # of stack_ram_3 to LVT: the macro's clock came earlier and setup into
      # its write data fell from +5.3 to -13.3 ps, read alike by this session
      # and by sign-off. The design's worst setup slack is read before and
      # after each swap, each time after a full timing update; a swap that
      # takes it below the smaller of its value before and 0 is undone.
      set setup_after [vts_full_setup]
      puts [format "vt swap slew: %s %s -> %s, setup %.1f -> %.1f ps" $inst $master $faster $setup_before $setup_after]
      if {$setup_after < 0.0 && $setup_after < $setup_before - 0.05} {
        vts_swap $inst $master
        unset ::vts_swapped($inst)
        lappend stuck "$name ($inst, setup [format %.1f $setup_after] ps in $faster)"
        continue
      }
      set ::vts_slew_keep($inst) $master
      incr round_swaps
    }
    incr swaps $round_swaps
    puts [format "vt swap slew round %d: %d pins above %.1f ps, %d drivers swapped faster" \
            $round [llength $pins] $target $round_swaps]
    if {!$round_swaps} {
      break
    }
  }
  set left [vts_slew_pins $target]
  set over [vts_slew_pins $::vts_slew_limit]
  foreach item $over {
    puts "vt swap slew: still over the limit: [lindex $item 0] [lindex $item 1] ps"
  }
  foreach name $stuck {
    puts "vt swap slew: no faster flavour for $name"
  }
  return [format "%d drivers swapped to a faster flavour; %d pins still above %.1f ps, %d above the SDC's %.1f ps" \
            $swaps [llength $left] $target [llength $over] $::vts_slew_limit]
}
