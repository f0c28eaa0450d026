# rtt_tile constraints (ps, fF)

# Pick the mode
# Sign-off names func or shift. The flow names none and leaves scan_en and
# test_mode free, so that the scan paths are repaired with the functional ones.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "rtt_tile.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
  set core_period 10000.0
  set apb_period 10000.0
} else {
  set core_period 937.5
  set apb_period 5000.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 28.0 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]
set_clock_uncertainty -setup 150.0 [get_clocks apb_clk]
set_clock_uncertainty -hold 8.0 [get_clocks apb_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# The functional mode holds scan_en and test_mode low, and shift holds
# test_mode high. scan_en is left free in shift, where it switches between
# shift and capture, and is bounded below as an asynchronous input. The flow
# holds only test_mode low: its reset bypass is a shift-speed path, and left
# free it would send at-speed repair into the reset tree.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
# Hand-off timing views are written without the driver, which the integrating
# level supplies itself.
if {![info exists ::env(HANDOFF_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs more
# Their Liberty views are typical only, so they get 10% in place of 5%.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Extra hold for the flow's repairs (RTT_EXTRA_HOLD=1, flow mode only)
# In run rtt_tile-11 the SRAM inputs and the inputs lost the most hold slack
# at FF between global routing and sign-off. With RTT_EXTRA_HOLD=1 the flow
# mode gives both 10 ps more hold, and the global-route stage a hold pass of
# its own (flow/config.mk); run rtt_tile-11 tried that up to global routing
# only. By default it is unset, as release 1.0's flow was, so that the
# stages lay out release 1.0's routed layout (flow/base.mk), and the ECO
# (flow/eco.mk) aims every endpoint at one margin. The sign-off modes never
# have it.
set extra_hold [expr {$mode eq "flow" && [info exists ::env(RTT_EXTRA_HOLD)] && $::env(RTT_EXTRA_HOLD) eq "1"}]

# Give SRAM inputs hold 10 ps more (the clock's 8 ps and 10)
if {$extra_hold} {
  set macro_clocks {}
  foreach cell [get_cells -filter "ref_name =~ fake*"] {
    foreach name {clk wclk rclk} {
      lappend macro_clocks {*}[get_pins -quiet [get_full_name $cell]/$name]
    }
  }
  set_clock_uncertainty -hold 18.0 $macro_clocks
}

# Electrical limits
set_max_transition 250.0 [current_design]
set_max_fanout 32 [current_design]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# Give input hold 10 ps more with the extra hold (above)
# In run rtt_tile-11 a tenth of the input paths read 11 ps or more less hold
# slack at FF after routing than at global routing. The sign-off modes keep 0.
set input_hold_early [expr {$extra_hold ? 10.0 : 0.0}]

proc budget {outside delay ports} {
  set inputs {}
  set outputs {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min [expr {0.0 - $::input_hold_early}] $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
  }
}

set south [get_ports {ray_in_* node_req_* node_fill_*}]
set east [get_ports {leaf_out_* leaf_res_* ray_done_*}]
set apb [get_ports {apb_p*}]

# Scan chain 0 holds the apb_clk flops, the others the core_clk flops.
# scan_en has no budget: it is bounded as an asynchronous input below.
set apb_scan [get_ports {scan_in[0] scan_out[0]}]
set core_scan {}
foreach port [get_ports {test_mode scan_in[*] scan_out[*]}] {
  if {[get_full_name $port] ni {scan_in[0] scan_out[0]}} {
    lappend core_scan $port
  }
}

if {$mode eq "shift"} {
  budget $core_outside 2000.0 [concat $south $east $core_scan]
  budget $apb_outside 2000.0 [concat $apb $apb_scan]
} else {
  # South edge: dispatch and L1
  budget $core_outside 375.0 $south

  # East edge: intersection unit
  budget $core_outside 470.0 $east

  # West edge: APB and scan
  budget $apb_outside 2250.0 $apb
  budget $core_outside 375.0 $core_scan
  budget $apb_outside 375.0 $apb_scan
}

# Clock crossings
# core_clk and apb_clk are asynchronous. Every crossing goes through a two-flop
# synchronizer or is held data qualified by one, so its delay is bounded at one
# core period and its hold check is dropped. The same holds in shift: no scan
# chain crosses between the clocks (chain 0 is apb_clk's alone), every path
# between them ends on a flip-flop's data input, which scan_en deselects while
# the chains shift, and in capture the tester pulses one clock at a time (the
# integration notes, Scan), so the two trees, whose insertion delays differ
# by about 300 ps, are never compared for hold.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Scan enable
# scan_en is an asynchronous input. The tester changes it between shift and
# capture at least one core period away from every edge of either clock, so
# like the resets it is bounded at one core period from the pin, with no hold
# check, in shift and in the flow's own mode. func holds it at 0. It reaches
# the SE pin of every scan flop and clock gate in both domains, so a budget
# on one clock would make its paths into chain 0 a crossing to apb_clk.
if {$mode ne "func"} {
  set_max_delay 937.5 -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# Start the flow's scan_en paths at the pin
# OpenROAD times no path from an input without an input delay, and would
# leave every SE pin unconstrained and unrepaired. Sign-off times the pin by
# its maximum delay alone.
if {$mode eq "flow"} {
  set_input_delay 0.0 -clock core_clk [get_ports scan_en]
}

# Reset inputs
# Both resets assert asynchronously and release through a synchronizer in their
# own domain, so the raw inputs are bounded at one core period with no hold check.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
