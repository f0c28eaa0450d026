# Macro and pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  if {![llength $found]} {
    utl::error FLW 1 "no instance of $master_name"
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Snap to a grid shared by sites and the M3 to M5 tracks
proc snap {value} {
  set grid 0.432
  return [expr {$grid * floor($value / $grid + 1e-6)}]
}

# Keep the snapped corner inside the core
proc place {name x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [snap $x]
  set y [snap $y]
  if {$x < [[$block getCoreArea] xMin] / double($dbu)} { set x [expr {$x + 0.432}] }
  if {$y < [[$block getCoreArea] yMin] / double($dbu)} { set y [expr {$y + 0.432}] }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

set halo [lindex $::env(MACRO_PLACE_HALO) 0]

# Find the macros by master
set ray_ram [macros_of fakeram7_64x256]
set tag_ram [macros_of fakeram7_128x64]
set node_rams [macros_of fakeram_256x128]
set stack_rams [macros_of fakeregfile_64x64]
lassign [master_size fakeram7_64x256] ray_width ray_height
lassign [master_size fakeram7_128x64] tag_width tag_height
lassign [master_size fakeram_256x128] node_width node_height
lassign [master_size fakeregfile_64x64] stack_width stack_height

# Every macro has its pins on its west edge (R0), so MY turns them east.

# Place the ray SRAM in the south-west corner, pins east
place $ray_ram $core_x0 $core_y0 MY

# Place the node data SRAMs south-east as two facing pairs
# Macros 0 and 2 face each other across channel A, 1 and 3 across channel B,
# so each half of a fill beat has one channel.
set node_channel 12.96
set back_gap [expr {2 * $halo}]
lassign $node_rams node_0 node_1 node_2 node_3
set x3 [expr {$core_x1 - $node_width}]
set x1 [expr {$x3 - $node_channel - $node_width}]
set x2 [expr {$x1 - $back_gap - $node_width}]
set x0 [expr {$x2 - $node_channel - $node_width}]
place $node_0 $x0 $core_y0 MY
place $node_2 $x2 $core_y0 R0
place $node_1 $x1 $core_y0 MY
place $node_3 $x3 $core_y0 R0
set channel_a [list [expr {$x0 + $node_width}] $x2]
set channel_b [list [expr {$x1 + $node_width}] $x3]

# Place the stack SRAMs along the north edge, in two facing pairs
# Leave room at the east end for the leaf queue and the east ports.
set stack_channel 8.64
set east_reserve 17.28
set stack_y [expr {$core_y1 - $stack_height}]
lassign $stack_rams stack_0 stack_1 stack_2 stack_3
set s3 [expr {$core_x1 - $east_reserve - $stack_width}]
set s2 [expr {$s3 - $stack_channel - $stack_width}]
set s1 [expr {$s2 - $back_gap - $stack_width}]
set s0 [expr {$s1 - $stack_channel - $stack_width}]
place $stack_0 $s0 $stack_y MY
place $stack_1 $s1 $stack_y R0
place $stack_2 $s2 $stack_y MY
place $stack_3 $s3 $stack_y R0

# Place the tag SRAM above channel A, pins west toward the register file
# On a short core it would meet the stack SRAMs, so it then moves west of them.
set node_top [expr {$core_y0 + $node_height}]
set tag_x [expr {([lindex $channel_a 0] + [lindex $channel_a 1] - $tag_width) / 2}]
set tag_y [expr {$node_top + 2 * $halo}]
if {$tag_y + $tag_height + 2 * $halo > $stack_y} {
  set tag_x [expr {min($tag_x, $s0 - 2 * $halo - $tag_width)}]
}
place $tag_ram $tag_x $tag_y R0

# Fix the macros and check their spacing
set boxes {}
foreach name [concat $ray_ram $node_rams $tag_ram $stack_rams] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set entry [list $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  lassign $entry - bx0 by0 bx1 by1
  if {$bx0 < $core_x0 - 1e-3 || $by0 < $core_y0 - 1e-3 || $bx1 > $core_x1 + 1e-3 || $by1 > $core_y1 + 1e-3} {
    utl::error FLW 2 "$name lies outside the core; the outline is too small for the macro plan"
  }
  foreach other $boxes {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {$bx0 < $ox1 + $halo && $ox0 < $bx1 + $halo && $by0 < $oy1 + $halo && $oy0 < $by1 + $halo} {
      utl::error FLW 3 "$name and $other_name are closer than the halo"
    }
  }
  lappend boxes $entry
  puts [format "macro %-40s %-18s %8.2f %8.2f %s" $name [[$inst getMaster] getName] $bx0 $by0 [$inst getOrient]]
}

# Block placement within the halo of each macro
foreach entry $boxes {
  lassign $entry name bx0 by0 bx1 by1
  create_blockage -inst $name -region [list [expr {max($core_x0, $bx0 - $halo)}] [expr {max($core_y0, $by0 - $halo)}] \
    [expr {min($core_x1, $bx1 + $halo)}] [expr {min($core_y1, $by1 + $halo)}]]
}

# Block the gaps behind back-to-back macros
# No pins face them, so a cell placed there is cut off from the channels.
foreach pair [list [list $node_2 $node_1] [list $stack_1 $stack_2]] {
  set west [[$block findInst [lindex $pair 0]] getBBox]
  set east [[$block findInst [lindex $pair 1]] getBBox]
  create_blockage -region [list [expr {[$west xMax] / double($dbu)}] [expr {max([$west yMin], [$east yMin]) / double($dbu)}] \
    [expr {[$east xMin] / double($dbu)}] [expr {min([$west yMax], [$east yMax]) / double($dbu)}]]
}

# Pins
proc ports_like {args} {
  set names {}
  foreach pattern $args {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Spread pins evenly along one edge, in order, centred on the tracks
proc spread_pins {names edge from to} {
  set block [ord::get_db_block]
  set die_x1 [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
  set die_y1 [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
  set count [llength $names]
  if {!$count} { return }
  set step [expr {($to - $from) / $count}]
  if {$step < 0.096} {
    utl::error FLW 4 "pins on the $edge edge are [format %.3f $step] um apart"
  }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set track [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}]
    switch $edge {
      south { place_pin -pin_name $name -layer M5 -location [list $track 0] -pin_size {0.024 0.192} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $track $die_y1] -pin_size {0.024 0.192} -force_to_die_boundary }
      west  { place_pin -pin_name $name -layer M4 -location [list 0 $track] -pin_size {0.192 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $die_x1 $track] -pin_size {0.192 0.024} -force_to_die_boundary }
    }
    incr index
  }
}

# Place south pins west to east: ray intake, node requests, fills
# Each fill half lies under the macro pair that stores it.
set ray_pins [ports_like ray_in_valid ray_in_ready ray_in_data*]
set request_pins [ports_like node_req_valid node_req_ready node_req_index* node_req_tag*]
set fill_pins [ports_like node_fill_valid node_fill_ready node_fill_tag* node_fill_data*]
set fill_split [expr {[llength $fill_pins] - 128}]
set intake_x0 [expr {$core_x0 + $ray_width + $halo}]
set intake_x1 $x0
set request_x0 [expr {$intake_x1 - ($intake_x1 - $intake_x0) * [llength $request_pins] / ([llength $ray_pins] + [llength $request_pins])}]
spread_pins $ray_pins south $intake_x0 $request_x0
spread_pins $request_pins south $request_x0 $intake_x1
spread_pins [lrange $fill_pins 0 [expr {$fill_split - 1}]] south $x0 [expr {$x2 + $node_width}]
spread_pins [lrange $fill_pins $fill_split end] south $x1 $core_x1

# Place east pins south to north above the node data SRAMs
set east_pins [ports_like leaf_out_* leaf_res_* ray_done_*]
spread_pins $east_pins east [expr {$node_top + $halo}] $core_y1

# Place west pins north to south above the ray SRAM
set west_pins [ports_like apb_p* core_clk apb_clk core_rst_n apb_rst_n scan_en test_mode scan_in* scan_out*]
spread_pins [lreverse $west_pins] west [expr {$core_y0 + $ray_height + $halo}] $core_y1

# Check that every port has a place
set spread [concat $ray_pins $request_pins $fill_pins $east_pins $west_pins]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
if {[lsort $spread] ne [lsort $ports]} {
  utl::error FLW 5 "pins left out or placed twice: [llength $spread] placed for [llength $ports] ports"
}
puts "pins: south [expr {[llength $ray_pins] + [llength $request_pins] + [llength $fill_pins]}], east [llength $east_pins], west [llength $west_pins]"
