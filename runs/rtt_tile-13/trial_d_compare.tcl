source $::env(CHECK_PROJECT)/checks/sta_setup.tcl
set out [open $::env(CMP_OUT) w]
set f [open $::env(CMP_ENDS)]
foreach e [split [string trim [read $f]] "\n"] {
  set pin [get_pins -quiet $e]
  if {$pin eq ""} { puts $out "$e\tmissing"; continue }
  set p [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
  set pts [get_property $p points]
  set arr [get_property [lindex $pts end] arrival]
  set slack [get_property $p slack]
  set start [get_property $p startpoint]
  puts $out [format "%s\t%.2f\t%.2f\t%.2f\t%s" $e $slack $arr [expr {$arr - $slack}] [get_full_name $start]]
}
close $out
