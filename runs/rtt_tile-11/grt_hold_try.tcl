# Global-route hold pass tried on a saved global-route database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set start [clock seconds]
source $::env(POST_GLOBAL_ROUTE_TCL)
puts "try: hold pass took [expr {[clock seconds] - $start}] s"
