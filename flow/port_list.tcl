# Port table of the final database

set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(PORTS_DB)

# Read the slow corner and the functional constraints
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
    read_liberty $lib
  }
}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram_256x128 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(FLOW_SDC)
puts "ports: read $database"

# Take each port's clock and budget from the constraints as read
set scratch [file rootname $::env(PORTS_DOC)].sdc.tmp
write_sdc -no_timestamp $scratch
set source [open $scratch]
set text [regsub -all {\\\n\s*} [read $source] " "]
close $source
file delete $scratch
set budget {}
foreach line [split $text "\n"] {
  if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -max .*\[get_ports \{(\S+)\}\]$} $line -> kind delay clock port]} {
    dict set budget $port [list $clock [format %.0f $delay]]
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_full_name $clock]
  }
}

# Find the edge, layer and place of every pin
set die [$block getDieArea]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    puts "ports: $name has [llength $pins] pins"
    exit 1
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    puts "ports: $name is on no edge of the die"
    exit 1
  }
  if {$edge in {south north}} {
    set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  } else {
    set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set base $name
  set bit 0
  regexp {^(\w+)\[(\d+)\]$} $name -> base bit
  dict lappend ports $base [list $bit $edge $layer $along [string tolower [$bterm getIoType]] $name]
}

# Look up a port's clock and budget
proc timing_of {name} {
  global clock_ports budget
  if {[dict exists $clock_ports $name]} {
    return [list "clock [dict get $clock_ports $name]" ""]
  }
  if {[dict exists $budget $name]} {
    return [dict get $budget $name]
  }
  return [list asynchronous ""]
}

# Gather each bus into one row, or one row for each clock where its bits differ
set rows {}
dict for {base bits} $ports {
  set bits [lsort -integer -index 0 $bits]
  set edges [lsort -unique [lmap bit $bits {lindex $bit 1}]]
  set layers [lsort -unique [lmap bit $bits {lindex $bit 2}]]
  set directions [lsort -unique [lmap bit $bits {lindex $bit 4}]]
  if {[llength $edges] != 1 || [llength $layers] != 1 || [llength $directions] != 1} {
    puts "ports: the bits of $base differ in edge, layer or direction"
    exit 1
  }
  set parts {}
  foreach bit $bits {
    dict lappend parts [timing_of [lindex $bit 5]] $bit
  }
  dict for {timing members} $parts {
    lassign $timing clock delay
    set first [lindex $members 0]
    set last [lindex $members end]
    set label $base
    set high ""
    if {[llength $members] > 1 || [lindex $first 5] ne $base} {
      set label "$base\[[lindex $last 0]:[lindex $first 0]\]"
      if {[lindex $last 0] - [lindex $first 0] + 1 != [llength $members]} {
        puts "ports: the bits of $label that share a clock are not contiguous"
        exit 1
      }
      if {[llength $members] == 1} {
        set label "$base\[[lindex $first 0]\]"
      }
    }
    if {[llength $members] > 1} {
      set high [format %.3f [lindex $last 3]]
    }
    lappend rows [list [lindex $edges 0] [lindex $first 3] $label [lindex $directions 0] [llength $members] \
      [lindex $layers 0] [format %.3f [lindex $first 3]] $high $clock $delay]
  }
}

# Write the table, edge by edge in pin order
set rows [lsort -command {apply {{a b} {
  set edge [expr {[dict get {south 0 east 1 north 2 west 3} [lindex $a 0]] - [dict get {south 0 east 1 north 2 west 3} [lindex $b 0]]}]
  if {$edge != 0} { return $edge }
  set order [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}]
  return [expr {[lindex $a 0] eq "west" ? -$order : $order}]
}}} $rows]

set sources "the last commit that changed ``rtl/``, ``flow/``, ``Makefile`` or ``design.json``"
if {$::env(HANDOFF_SOURCE) eq $::env(HANDOFF_COMMIT)} {
  set run "run $::env(HANDOFF_RUN), design sources at commit $::env(HANDOFF_SOURCE)\n($sources)"
} else {
  set run "run $::env(HANDOFF_RUN) (commit $::env(HANDOFF_COMMIT), as given by\nHANDOFF_COMMIT), with design sources at commit $::env(HANDOFF_SOURCE)\n($sources)"
}
set sink [open $::env(PORTS_DOC) w]
puts $sink "Caura-RTT ports"
puts $sink "==============="
puts $sink ""
puts $sink "This table is generated by ``make ports`` (``flow/port_list.tcl``) from the"
puts $sink "final database of $run. Do not edit it by hand."
puts $sink ""
puts $sink "Every signal pin of ``rtt_tile`` is listed once per bus, or once for each"
puts $sink "clock where the bits of a bus have different clocks. The rows follow the"
puts $sink "pins west to east on the south edge, south to north on the east edge and"
puts $sink "north to south on the west edge. A position is the centre of the pin along"
puts $sink "its edge, measured from the south-west corner of the die: x on the south"
puts $sink "edge, y on the west and east edges. From is the position of the lowest bit"
puts $sink "and To that of the highest. The budget is the input or"
puts $sink "output delay that lies outside the block in the functional mode, counted from"
puts $sink "the mean clock arrival at the port registers, and the least delay is 0."
puts $sink "The supply pins are the M8 and M9 straps given in the abstract."
puts $sink ""
puts $sink ".. list-table::"
puts $sink "   :header-rows: 1"
puts $sink ""
puts $sink "   * - Port\n     - Direction\n     - Width\n     - Edge\n     - Layer\n     - From (um)\n     - To (um)\n     - Clock\n     - Budget (ps)"
foreach row $rows {
  lassign $row edge along label direction width layer low high clock delay
  puts $sink "   * - ``$label``"
  foreach cell [list $direction $width $edge $layer $low $high $clock $delay] {
    puts $sink [string trimright "     - $cell"]
  }
}
close $sink
puts "ports: [llength $rows] ports written to $::env(PORTS_DOC)"
