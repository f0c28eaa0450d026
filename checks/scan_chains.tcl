# Scan chain trace

foreach name {SCAN_DB SCAN_NETLIST SCAN_CHAINS} {
  if {![info exists ::env($name)]} {
    puts "scan: $name is not set"
    exit 1
  }
}

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Write the netlist for simulation, without taps, fillers and decaps
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "scan: netlist written to $::env(SCAN_NETLIST)"

proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} { return 0 }
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { incr inputs }
  }
  return [expr {$inputs == 1}]
}

proc inverts {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(INV|CKINV)} $name]} { return 1 }
  if {[regexp {^(BUF|HB)} $name]} { return 0 }
  puts "scan: [$inst getName] ($name) sits on a scan path and is neither buffer nor inverter"
  exit 1
}

# Follow a net through buffers and inverters to scan inputs and ports
# Returns a list of {kind name parity} with kind flop or port.
proc reach {net} {
  set found {}
  set todo [list [list $net 0]]
  array set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo entry]
    lassign $entry current parity
    if {[info exists seen([$current getName])]} continue
    set seen([$current getName]) 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend found [list flop [$inst getName] $parity]
      } elseif {[is_repeater $inst]} {
        set next [expr {$parity ^ [inverts $inst]}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [list [$output getNet] $next]
          }
        }
      }
    }
  }
  return $found
}

# Trace each chain from its input port
set total_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr total_flops }
}
set out [open $::env(SCAN_CHAINS) w]
set faults 0
set chained 0
for {set index 0} {[set head [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
  set net [$head getNet]
  set length 0
  set parity 0
  set first ""
  set last ""
  set ending ""
  while {$net ne "NULL"} {
    set found [reach $net]
    set flops [lsearch -all -inline -index 0 $found flop]
    set ports [lsearch -all -inline -index 0 $found port]
    if {[llength $flops] == 0} {
      # The last flop may also drive a functional output
      set ending [lsearch -exact -inline -index 1 $ports "scan_out\[$index\]"]
      if {$ending ne ""} {
        set parity [expr {$parity ^ [lindex $ending 2]}]
      }
      break
    }
    if {[llength $flops] > 1} {
      puts "scan: chain $index forks at net [$net getName]"
      break
    }
    lassign [lindex $flops 0] kind name step
    # Each SDFH flop inverts, since it has only QN
    set parity [expr {$parity ^ $step ^ 1}]
    incr length
    if {$first eq ""} { set first $name }
    set last $name
    set net [[[$block findInst $name] findITerm QN] getNet]
    if {$length > $total_flops} {
      puts "scan: chain $index loops"
      break
    }
  }
  if {$ending eq ""} {
    puts "scan: chain $index does not reach scan_out\[$index\] after $length flops"
    incr faults
  }
  puts $out "$index $length $parity $first $last"
  puts [format "scan: chain %2d  %4d flops  %s" $index $length [expr {$parity ? "inverting" : "in phase"}]]
  incr chained $length
}
close $out

if {$index == 0} {
  puts "scan: no scan_in ports"
  exit 1
}
puts "scan: $index chains hold $chained of $total_flops scan flops"
if {$chained != $total_flops} {
  incr faults
}
exit [expr {$faults ? 1 : 0}]
