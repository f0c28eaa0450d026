# Routed-database ECO
#
# ECO_MODE=swap (the default, see flow/eco.mk) changes only cell flavours,
# by flow/vt_swap.tcl, and keeps every wire. ECO_MODE=route runs the steps
# below, and ECO_MODE=swap_route runs them after the swaps, without the
# balance, for the endpoints that the swaps left under the margin.
# ECO_MODE=swap_buffer runs swap_route's steps up to the removal of the
# changed nets' wires, writes the database and the lists that
# flow/eco_route.py reads, and ends; flow/eco_route.py then routes those
# nets with every other wire held (its layout fails sign-off's DRC deck, see
# flow/eco.mk). ECO_MODE=swap_reroute ends at the same point; flow/eco_route.py
# then lists the nets to route and flow/eco_reroute.tcl routes them in the
# whole database.
#
# Reads the routed database of the flow (5_eco_in.odb, a copy of 5_route.odb)
# with the extracted parasitics of the final stage, then:
#   1. balances the port registers' clock arrivals on the routed tree,
#   2. repairs hold at both corners with the flow's margin (setup only when
#      trying the script unrouted, see below); the swap mode also takes back
#      hold swaps that cost setup and swaps the drivers of slow edges faster,
#   3. legalizes only the new and resized cells,
#   4. routes the changed nets again (incremental global and detailed route),
#   5. places the fill cells again and writes 5_route.odb and 5_route.sdc,
# from which the flow's final stage makes the final database and GDS.
# Without ECO_SPEF the parasitics are estimated from placement, which serves
# only to try the script on an unrouted database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
source [file join [file dirname [info script]] port_balance.tcl]

proc eco_step {name} {
  puts "eco: [clock format [clock seconds] -format %H:%M:%S] $name"
}

# A swap between threshold-voltage flavours keeps the footprint and pins, so
# its nets keep their wires.
proc eco_footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} footprint
  return $footprint
}

# Worst slack over both corners: setup binds at slow, hold at fast
proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}

# The flow's cell choices: a fresh session has no dont-use list
set_dont_use $::env(DONT_USE_CELLS)

# Read each corner's parasitics before the constraints
# The SDC's port budgets count from the register nearest the mean clock
# arrival, which must be chosen on the extracted wires as sign-off chooses it.
set block [ord::get_db_block]
set routed [expr {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""}]
if {$routed} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  puts "eco: parasitics from $::env(ECO_SPEF) at both corners"
}

# The tree is built: time the ports against it (flow mode, scan enable free)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
if {!$routed} {
  estimate_parasitics -placement
  puts "eco: no ECO_SPEF, parasitics estimated from placement"
}
eco_report "before"

# Without a new detailed route: threshold-voltage swaps only (ECO_MODE=swap)
# On this tile an incremental detailed route takes as long as a full one
# (each pass visits the whole die, about 35 minutes), so the default ECO
# keeps every wire and cell place, and only changes flavours.
set mode swap
if {[info exists ::env(ECO_MODE)]} {
  set mode $::env(ECO_MODE)
}
if {$routed && $mode in {swap swap_route swap_buffer swap_reroute}} {
  source [file join [file dirname [info script]] vt_swap.tcl]
  eco_step "balance the port registers by clock buffer flavours"
  puts "eco balance: [vts_balance_ports $::env(ECO_PORT_TARGET) 0.0 6]"
  eco_report "after balance"
  eco_step "repair hold by data cell flavours, margin $::env(HOLD_SLACK_MARGIN) ps"
  puts "eco hold: [vts_repair_hold $::env(HOLD_SLACK_MARGIN) $::env(ECO_SETUP_KEEP) 12]"
  eco_step "take back hold swaps that cost setup"
  puts "eco setup: [vts_restore_setup 0.0 50]"
  eco_step "repair slew by driver flavours, target $::env(ECO_SLEW_TARGET) ps"
  puts "eco slew: [vts_repair_slew $::env(FLOW_SDC) $::env(ECO_SLEW_TARGET) 4]"
  eco_report "after repair"
  set slvt 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE" || ![string match *_ASAP7_75t_* $master]} continue
    incr cells
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
  puts [format "eco: %d swaps in all; SLVT %d of %d core cells (%.1f%%)" [array size ::vts_swapped] $slvt $cells [expr {100.0 * $slvt / $cells}]]
  # Buffer what the swaps left under the margin (ECO_MODE=swap_route)
  if {$mode eq "swap"} {
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    file copy -force $::env(RESULTS_DIR)/5_eco_in.sdc $::env(RESULTS_DIR)/5_route.sdc
    eco_step "done"
    exit 0
  }
  set ::env(ECO_BALANCE) 0
}

# Note each cell's master and place before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

eco_step "remove fill cells"
remove_fillers
if {$routed} {
  eco_step "start incremental global route"
  global_route -start_incremental
}

# Pin moves leave placement estimates stale, which the resizer refuses (EST-0104)
proc balance_after_moves {} {
  if {!$::routed} {
    estimate_parasitics -placement
  }
}

# ECO_BALANCE=0 leaves the balance out, for a design without the tile's ports
set changed_nets {}
if {![info exists ::env(ECO_BALANCE)] || $::env(ECO_BALANCE)} {
  eco_step "balance the port registers"
  puts "eco balance: [balance_port_registers 15.0 BUFx4_ASAP7_75t_R eco_port_delay]"
  set changed_nets $::balance_changed_nets
}
eco_report "after balance"

# Resizer commands need parasitics in a state they know
if {!$routed} {
  estimate_parasitics -placement
}

# The buffer repair may aim above the specification's margin
# (ECO_BUFFER_MARGIN), since the new buffers' wires are estimated until
# they are routed and extracted
set buffer_margin $::env(HOLD_SLACK_MARGIN)
if {[info exists ::env(ECO_BUFFER_MARGIN)] && $::env(ECO_BUFFER_MARGIN) ne ""} {
  set buffer_margin $::env(ECO_BUFFER_MARGIN)
}
# The new nets carry no parasitics until they are routed, so a buffer may
# cost more setup than the repair sees: keep ECO_SETUP_KEEP of setup slack
set setup_keep 0.0
if {[info exists ::env(ECO_SETUP_KEEP)] && $::env(ECO_SETUP_KEEP) ne ""} {
  set setup_keep $::env(ECO_SETUP_KEEP)
}
eco_step "repair hold at both corners, margin $buffer_margin ps, setup kept at $setup_keep ps"
repair_timing -hold -hold_margin $buffer_margin -setup_margin $setup_keep -verbose
# Setup is left to the flow's repairs: on a routed database repair_timing
# -setup stops with RSZ-0074, as it cannot build a buffer tree from the
# database's global routes.
if {!$routed} {
  eco_step "repair setup"
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
}
eco_report "after repair"
if {$routed} {
  # A checkpoint for reading the repair, before any cell moves
  orfs_write_db $::env(RESULTS_DIR)/5_eco_repaired.odb
}

# Legalize only new and resized cells: lock the rest around detailed placement
eco_step "legalize new and resized cells"
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] master location status
  if {$status ne "PLACED" || [eco_footprint [[$inst getMaster] getName]] ne [eco_footprint $master]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}

# One detailed placement; returns the cells that it could not place
# (DPL-0035), or an empty list when it succeeded
proc eco_try_placement {} {
  set text ""
  set failed [catch {with_output_to_variable text {detailed_placement}} message]
  puts $text
  if {!$failed} {
    return {}
  }
  set names {}
  foreach {all name} [regexp -all -inline {DPL-0035\]\s+(\S+)} $text] {
    lappend names $name
  }
  if {![llength $names]} {
    error "eco: detailed placement failed and named no cell: $message"
  }
  return $names
}

# Where the locked placement leaves cells unplaced (the hold buffers that
# crowd an SRAM's pins, in the trial on release 1.0's layout), unlock the
# old cells within a distance of them and place again: those cells may then
# move, and their nets are routed again below. The last resort unlocks every
# cell.
set dbu [$block getDbUnitsPerMicron]
set failed [eco_try_placement]
foreach reach {5 15 40} {
  if {![llength $failed]} break
  puts "eco: [llength $failed] cells not placed ([join [lrange $failed 0 9] { }]); unlocking the cells within $reach um of them"
  set boxes {}
  foreach name $failed {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set r [expr {round($reach * $dbu)}]
    lappend boxes [list [expr {$x - $r}] [expr {$y - $r}] [expr {$x + $r}] [expr {$y + $r}]]
  }
  set unlocked {}
  foreach inst $locked {
    if {[$inst getPlacementStatus] ne "LOCKED"} continue
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        $inst setPlacementStatus PLACED
        lappend unlocked $inst
        break
      }
    }
  }
  puts "eco: unlocked [llength $unlocked] cells"
  set failed [eco_try_placement]
}
if {[llength $failed]} {
  puts "eco: [llength $failed] cells still not placed; unlocking every cell"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets on new, moved or resized cells, and nets whose pins changed
set new_cells 0
set changed_cells 0
set swapped_cells 0
set placed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location status
    set now [[$inst getMaster] getName]
    if {[$inst getLocation] eq $location} {
      if {$now eq $master} continue
      if {[eco_footprint $now] eq [eco_footprint $master]} {
        incr swapped_cells
        continue
      }
    }
    incr changed_cells
  } else {
    incr new_cells
  }
  lappend placed_cells $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend changed_nets [$net getName]
    }
  }
}
# Pins that an earlier attempt's detailed route found without an access point
# (DRT-1231): their nets are routed again too
set retry_pins {}
if {[info exists ::env(ECO_RETRY_FILE)] && $::env(ECO_RETRY_FILE) ne ""} {
  set source [open $::env(ECO_RETRY_FILE)]
  foreach line [split [read $source] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend retry_pins $line
    }
  }
  close $source
  puts "eco: [llength $retry_pins] pins from $::env(ECO_RETRY_FILE) whose nets are routed again"
}
if {1} {
  foreach name $retry_pins {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set net NULL
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL"} {
      lappend changed_nets [$net getName]
    } else {
      puts "eco: retry pin $name not found"
    }
  }
}
set changed_nets [lsort -unique $changed_nets]
puts "eco: $new_cells new cells, $changed_cells moved or resized, $swapped_cells swapped in place to another flavour, [llength $changed_nets] nets to route again"

if {$routed} {
  eco_step "remove the wires of changed nets"
  foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # ECO_MODE=swap_buffer routes the changed nets in sessions of their own,
  # with every other wire held (flow/eco_route.py), and places the fill
  # cells after that (flow/eco_fill.tcl): this session ends here
  if {$mode in {swap_buffer swap_reroute}} {
    set out [open $::env(RESULTS_DIR)/5_eco_nets.txt w]
    puts $out [join $changed_nets "\n"]
    close $out
    set out [open $::env(RESULTS_DIR)/5_eco_cells.txt w]
    puts $out [join $placed_cells "\n"]
    close $out
    # Nets on paths with little setup slack, which flow/eco_route.py keeps
    # held unless a violation names them: a new route could cost them setup
    set guard $::env(ECO_SETUP_GUARD)
    set critical {}
    set ends 0
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $guard] {
      incr ends
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          lappend critical [get_full_name $net]
        }
      }
    }
    set critical [lsort -unique $critical]
    set out [open $::env(RESULTS_DIR)/5_eco_setup_nets.txt w]
    puts $out [join $critical "\n"]
    close $out
    puts "eco: $ends endpoints with setup slack below $guard ps; [llength $critical] nets on their paths kept held"
    orfs_write_db $::env(RESULTS_DIR)/5_eco_placed.odb
    # flow/eco_route.py routes in a database read from DEF: from the .odb,
    # the detailed router stopped with signal 11 while it wrote its access
    # points back (the trial of runs/rtt_tile-13.rst)
    write_def $::env(RESULTS_DIR)/5_eco_placed.def
    set out [open $::env(RESULTS_DIR)/5_eco_lefs.txt w]
    puts $out [join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] "\n"]
    close $out
    eco_step "placed, [llength $changed_nets] nets to route in 5_eco_nets.txt: done"
    exit 0
  }
  # The changed nets crowd the SRAM pins, where the routed nets leave little
  # room: an overflow is left to the detailed route to resolve, and reported
  eco_step "end incremental global route"
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion.rpt

  # The detailed route can stop on a pin without an access point
  # (DRT-1231), also on nets that the ECO did not touch. The nets of those
  # pins lose their wires too and are routed globally again, and the
  # detailed route runs again in this session, up to four times; flow/eco.mk
  # starts the ECO again with those pins if the session itself fails.
  set_propagated_clock [all_clocks]
  set retried {}
  for {set attempt 1} {1} {incr attempt} {
    eco_step "detailed route, attempt $attempt"
    set log $::env(REPORTS_DIR)/5_eco_droute_$attempt.log
    set command [list detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/eco_maze.log -or_seed $::env(OR_SEED) -verbose 1]
    if {![catch {tee -file $log $command} message]} {
      break
    }
    set source [open $log]
    set text [read $source]
    close $source
    set pins {}
    foreach {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      lappend pins $pin
    }
    if {![llength $pins] || $attempt >= 4} {
      error "eco: detailed route failed ($message)"
    }
    set nets {}
    foreach pin $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    set nets [lsort -unique $nets]
    puts "eco: the detailed route stopped on [llength $pins] pins without access points ([join $pins { }]); routing [llength $nets] nets again: [join $nets { }]"
    if {![llength $nets]} {
      error "eco: detailed route failed on pins of no net ($message)"
    }
    lappend retried {*}$nets
    global_route -start_incremental
    foreach name $nets {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental -allow_congestion
  }
  puts "eco: detailed route done in $attempt attempts; nets routed again for pins without access points: [llength [lsort -unique $retried]]"
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
}

eco_step "fill cells"
filler_placement $::env(FILL_CELLS)
global_connect

if {$routed} {
  if {![design_is_routed]} {
    utl::error FLW 41 "eco: the design has unrouted nets"
  }
}
if {!$routed} {
  estimate_parasitics -placement
  eco_report "after the ECO"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_eco_in.sdc $::env(RESULTS_DIR)/5_route.sdc
eco_step "done"
