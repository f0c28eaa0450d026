# Routed-database ECO stage
#
# Starts from the routed database and final extraction of the base
# (flow/base.mk: release 1.0's routed layout, or the flow's own), runs
# flow/eco.tcl in a work folder of its own (in ECO_MODE=swap_buffer followed
# by flow/eco_route.py's detailed route and copy, flow/eco_cleanup.tcl and
# flow/eco_fill.tcl; in ECO_MODE=swap_reroute by flow/eco_route.py's list,
# flow/eco_reroute.tcl, flow/eco_cleanup.tcl, flow/eco_fill.tcl and a second
# swap pass of flow/eco.tcl), then the flow's final stage and GDS there. Like the flow's stages it runs again when the content of its
# inputs changes: its stamp holds the sha256 of the final stage's stamp and of
# the ECO's scripts. Sign-off and the project's checks then read ECO_WORK.

ECO_WORK ?= build/rtt_tile-eco
ECO_ABS  := $(abspath $(ECO_WORK))
ECO_INPUTS := flow/eco_retry_pins.txt flow/eco.tcl flow/eco_route.py flow/eco_cleanup.tcl flow/eco_reroute.tcl flow/eco_fill.tcl flow/grt.tcl flow/port_balance.tcl flow/vt_swap.tcl flow/eco.mk flow/rtt_tile.sdc

# swap: flavour changes only, no new detailed route (see flow/eco.tcl);
# route: new cells and an incremental detailed route; swap_route: the swaps,
# then buffers and an incremental detailed route for what they left;
# swap_buffer: the swaps and buffers of swap_route, with the detailed route
# of flow/eco_route.py, which holds every other wire in place.
# swap_route's incremental detailed route of its 1,406 hold buffers took
# 45 min for its first pass on this tile (3,708 violations) and as long again
# for each further pass, since every pass visits the whole die and may rip up
# any net, so it was stopped (runs/rtt_tile-12.rst). swap_buffer routes only
# the changed nets and those with pin-access shapes over the new cells, in a
# scratch database where every other net is special, and copies their wires
# back. In run rtt_tile-13 it routed clean in 43 min and left 34 endpoints
# under the 15 ps hold margin (594 with swap), but sign-off's DRC deck found
# corner-to-corner and spacing violations between the new wires and the held
# ones (M2.S.6, M3.S.6, M4.S.2, M5.S.2), which the router does not check
# against special wires (runs/rtt_tile-13.rst). swap_buffer now follows the
# copy with a clean-up detailed route of the whole database, in which every
# net is regular again (flow/eco_cleanup.tcl), and holds the clock nets in
# the held-wire route. Its one run, rtt_tile-14, was ended by the kernel's
# memory limit in the clean-up, and the measurements beside it showed that
# the clean-up's first passes do not see the corner-spacing violations that
# sign-off counts (runs/rtt_tile-14.rst). swap_reroute takes swap_buffer's
# swaps, buffers and list of nets (flow/eco_route.py's list step), destroys
# those nets' wires in the ECO's legalized database, where every other net
# stays regular with its wire, and routes them in detail in the whole
# database (flow/eco_reroute.tcl), so that the router checks every rule
# between new and old wires; its passes cover the whole die, about 40 to 45
# minutes each on this tile (experiment F of runs/rtt_tile-14.rst).
# The default stays release 1.1's swap mode.
ECO_MODE ?= swap
# Hold margin that the buffer step of swap_route aims at (ps), 1 ps above the
# specification's 15 ps. The nets that the repair changes carry no wires
# until they are routed, so their drivers read faster than they will be,
# which errs on the side of hold. At 18 ps the repair took 3,229 endpoints
# and 3,104 buffers on release 1.0's layout, and their 6,137 nets overflowed
# the incremental global route (GRT-0116).
ECO_BUFFER_MARGIN ?= 16
# Pins whose nets lose their wires and are routed again from the start, one
# a line in flow/eco_retry_pins.txt (see there); flow/eco.tcl and this file
# add any further ones as the detailed route finds them (DRT-1231)
ECO_RETRY_FILE ?= flow/eco_retry_pins.txt
# Port registers are balanced to this distance from the mean (ps)
ECO_PORT_TARGET ?= 25
# Nets on paths with less setup slack than this (ps) are not routed again
# only to make room around the new cells (flow/eco_route.py)
ECO_SETUP_GUARD ?= 20
# Setup slack that a hold swap must leave through the cell (ps)
ECO_SETUP_KEEP ?= 10
# Slew that the swap mode repairs down to, below the SDC's 250 ps limit, since
# sign-off extracts the parasitics again (ps)
ECO_SLEW_TARGET ?= 240

# swap_buffer's detailed route (flow/eco_route.py): the routing layers of
# flow/config.mk, the flow's seed, and the threads that the flow's stages use
ECO_ROUTE_SIGNAL ?= M2-M7
ECO_ROUTE_CLOCK ?= M4-M7
ECO_OR_SEED ?= 42
ECO_ROUTE_THREADS ?= 12
# Passes of each round's detailed route. With every other wire held, the
# trial on release 1.0's layout stalled after its fourth pass (95, 84, 83, 83
# violations); with the nets over the new cells routed too, it reached 0 in
# the eighth (8,014 after the first, then 1,077, 531, 33, 10, 8, 8 and 0).
# A round stops after this many passes, and the next one also routes the held
# nets that its violations name.
ECO_ROUTE_END_ITER ?= 20
# Rounds of the held-wire route. Each costs about 45 min on this tile; what
# the last one leaves goes to the clean-up route below, which sees every wire.
ECO_ROUTE_ROUNDS ?= 1
# Clock nets with shapes over the new cells stay held (1) or are routed again
# (0, as in run rtt_tile-13, where their new wires delayed the capturing clocks)
ECO_ROUTE_HOLD_CLOCK ?= 1
# The clean-up detailed route of the copied database (flow/eco_cleanup.tcl):
# threads and passes
ECO_CLEANUP_THREADS ?= 12
ECO_CLEANUP_END_ITER ?= 30
# swap_reroute's detailed route in the whole database (flow/eco_reroute.tcl):
# threads and passes. After a stop on a pin without an access point
# (DRT-1231), the route runs again in a new session, with the nets of those
# pins without wires from the start, up to ECO_REROUTE_SESSIONS sessions;
# ECO_REROUTE_ATTEMPTS > 1 retries in the same session instead, which in
# experiment G2 left 25,209 violations after the first pass and 3,417 after
# the second, against 8,925 and 490 in the session's first attempt
# (runs/eco-reroute-1.rst).
# swap_reroute then runs the final stage on the rerouted layout and the swap
# mode of flow/eco.tcl once more, on that layout's own extraction (1), for
# the endpoints that the new wires took under the margin: on experiment G2's
# layout it took 110 endpoints under 15 ps at FF to 75
# (runs/eco-reroute-1.rst)
ECO_REROUTE_SWAP ?= 1
ECO_REROUTE_THREADS ?= 12
ECO_REROUTE_END_ITER ?= 16
ECO_REROUTE_ATTEMPTS ?= 1
ECO_REROUTE_SESSIONS ?= 3
OPENROAD_EXE ?= openroad

ECO_VARS = WORK_HOME=$(ECO_ABS) RESULTS_DIR=$(ECO_ABS)/results LOG_DIR=$(ECO_ABS)/logs \
  REPORTS_DIR=$(ECO_ABS)/reports OBJECTS_DIR=$(ECO_ABS)/objects
ORFS_ECO = $(ORFS) $(ECO_VARS)

.PHONY: eco
eco: $(ECO_BASE_STAGE)
	@hash=$$( { cat $(FLOW_WORK)/stamps/$(ECO_BASE_STAGE); echo $(ECO_MODE) $(ECO_PORT_TARGET) $(ECO_SETUP_KEEP) $(ECO_SLEW_TARGET) $(ECO_BUFFER_MARGIN) $(ECO_ROUTE_SIGNAL) $(ECO_ROUTE_CLOCK) $(ECO_OR_SEED) $(ECO_ROUTE_THREADS) $(ECO_ROUTE_END_ITER) $(ECO_SETUP_GUARD) $(ECO_ROUTE_ROUNDS) $(ECO_ROUTE_HOLD_CLOCK) $(ECO_CLEANUP_THREADS) $(ECO_CLEANUP_END_ITER) $(ECO_REROUTE_THREADS) $(ECO_REROUTE_END_ITER) $(ECO_REROUTE_ATTEMPTS) $(ECO_REROUTE_SESSIONS) $(ECO_REROUTE_SWAP); sha256sum $(ECO_RETRY_FILE); sha256sum $(ECO_INPUTS); } | sha256sum | cut -c1-64 ); \
	if [ -f $(ECO_WORK)/results/6_final.gds ] && [ "$$(cat $(ECO_WORK)/stamps/eco 2>/dev/null)" = "$$hash" ]; then \
	  echo "eco: inputs unchanged, keeping $(ECO_WORK)/results/6_final.gds"; \
	else \
	  echo "eco: running"; \
	  start=$$(date +%s); \
	  rm -rf $(ECO_WORK) && mkdir -p $(ECO_WORK)/results $(ECO_WORK)/logs $(ECO_WORK)/reports $(ECO_WORK)/objects $(ECO_WORK)/stamps; \
	  cp $(FLOW_WORK)/results/5_route.odb $(ECO_WORK)/results/5_eco_in.odb; \
	  cp $(FLOW_WORK)/results/5_route.sdc $(ECO_WORK)/results/5_eco_in.sdc; \
	  cp $(FLOW_WORK)/results/1_2_yosys.v $(FLOW_WORK)/results/1_2_yosys.sdc $(ECO_WORK)/results/; \
	  grep -v '^#' $(ECO_RETRY_FILE) > $(ECO_WORK)/retry_pins.txt || true; \
	  if [ "$(ECO_MODE)" = swap_buffer ] || [ "$(ECO_MODE)" = swap_reroute ]; then \
	    $(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	      ECO_SPEF=$(FLOW_ABS)/results/6_final.spef ECO_RETRY_FILE=$(ECO_ABS)/retry_pins.txt \
	      ECO_MODE=$(ECO_MODE) ECO_PORT_TARGET=$(ECO_PORT_TARGET) ECO_SETUP_KEEP=$(ECO_SETUP_KEEP) \
	      ECO_SLEW_TARGET=$(ECO_SLEW_TARGET) ECO_BUFFER_MARGIN=$(ECO_BUFFER_MARGIN) ECO_SETUP_GUARD=$(ECO_SETUP_GUARD) || exit 1; \
	    grep -q "^eco: .* done$$" $(ECO_WORK)/logs/5_4_eco.log || { echo "eco: flow/eco.tcl did not finish"; exit 1; }; \
	  fi; \
	  if [ "$(ECO_MODE)" = swap_reroute ]; then \
	    : > $(ECO_WORK)/results/5_eco_retry_extra.txt; \
	    for session in $$(seq 1 $(ECO_REROUTE_SESSIONS)); do \
	      ECO_ROUTE_STEP=list ECO_ROUTE_PLACED=$(ECO_ABS)/results/5_eco_placed.odb \
	        ECO_ROUTE_NETS=$(ECO_ABS)/results/5_eco_nets.txt ECO_ROUTE_CELLS=$(ECO_ABS)/results/5_eco_cells.txt \
	        ECO_ROUTE_SETUP_NETS=$(ECO_ABS)/results/5_eco_setup_nets.txt ECO_ROUTE_HOLD_CLOCK=$(ECO_ROUTE_HOLD_CLOCK) \
	        ECO_ROUTE_EXTRA=$(ECO_ABS)/results/5_eco_retry_extra.txt \
	        ECO_ROUTE_NETS_OUT=$(ECO_ABS)/results/5_eco_routed_nets.txt ECO_ROUTE_OUT=$(ECO_ABS)/results/5_eco_unrouted.odb \
	        $(OPENROAD_EXE) -python -exit $(abspath flow/eco_route.py) > $(ECO_WORK)/logs/5_5_eco_list_$$session.log 2>&1 \
	        || { tail -20 $(ECO_WORK)/logs/5_5_eco_list_$$session.log; echo "eco: flow/eco_route.py list failed"; exit 1; }; \
	      grep '^eco_route:' $(ECO_WORK)/logs/5_5_eco_list_$$session.log; \
	      rm -f $(ECO_WORK)/results/5_eco_retry_nets.txt; \
	      $(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/eco_reroute.tcl) RUN_LOG_NAME_STEM=5_7_eco_reroute_$$session \
	        ECO_REROUTE_THREADS=$(ECO_REROUTE_THREADS) ECO_REROUTE_END_ITER=$(ECO_REROUTE_END_ITER) \
	        ECO_REROUTE_ATTEMPTS=$(ECO_REROUTE_ATTEMPTS) ECO_ROUTE_SIGNAL=$(ECO_ROUTE_SIGNAL) \
	        ECO_ROUTE_CLOCK=$(ECO_ROUTE_CLOCK) OR_SEED=$(ECO_OR_SEED) && break; \
	      { [ -s $(ECO_WORK)/results/5_eco_retry_nets.txt ] && [ $$session -lt $(ECO_REROUTE_SESSIONS) ]; } \
	        || { echo "eco: flow/eco_reroute.tcl failed in session $$session"; exit 1; }; \
	      cat $(ECO_WORK)/results/5_eco_retry_nets.txt >> $(ECO_WORK)/results/5_eco_retry_extra.txt; \
	      echo "eco: session $$session of the detailed route stopped on pins without access points; their nets lose their wires in the next: $$(cat $(ECO_WORK)/results/5_eco_retry_found.txt)"; \
	    done; \
	    grep '^eco_reroute:' $(ECO_WORK)/logs/5_7_eco_reroute_$$session.log; \
	    grep -q "^eco_reroute: .* done$$" $(ECO_WORK)/logs/5_7_eco_reroute_$$session.log || { echo "eco: flow/eco_reroute.tcl did not finish"; exit 1; }; \
	    $(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/eco_cleanup.tcl) RUN_LOG_NAME_STEM=5_7_eco_cleanup \
	      ECO_CLEANUP_IN=5_eco_rerouted.odb \
	      ECO_CLEANUP_THREADS=$(ECO_CLEANUP_THREADS) ECO_CLEANUP_END_ITER=$(ECO_CLEANUP_END_ITER) \
	      ECO_ROUTE_SIGNAL=$(ECO_ROUTE_SIGNAL) ECO_ROUTE_CLOCK=$(ECO_ROUTE_CLOCK) OR_SEED=$(ECO_OR_SEED) || exit 1; \
	    grep '^eco_cleanup:' $(ECO_WORK)/logs/5_7_eco_cleanup.log; \
	    grep -q "^eco_cleanup: .* done$$" $(ECO_WORK)/logs/5_7_eco_cleanup.log || { echo "eco: flow/eco_cleanup.tcl did not finish"; exit 1; }; \
	    $(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/eco_fill.tcl) RUN_LOG_NAME_STEM=5_8_eco_fill || exit 1; \
	    grep -q "^eco_fill: .* done$$" $(ECO_WORK)/logs/5_8_eco_fill.log || { echo "eco: flow/eco_fill.tcl did not finish"; exit 1; }; \
	    if [ "$(ECO_REROUTE_SWAP)" = 1 ]; then \
	      $(ORFS_ECO) do-finish || exit 1; \
	      mv $(ECO_WORK)/results/5_eco_in.odb $(ECO_WORK)/results/5_eco_in_first.odb; \
	      cp $(ECO_WORK)/results/5_route.odb $(ECO_WORK)/results/5_eco_in.odb; \
	      cp $(ECO_WORK)/results/6_final.spef $(ECO_WORK)/results/5_eco_rerouted.spef; \
	      $(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_9_eco_swap \
	        ECO_SPEF=$(ECO_ABS)/results/5_eco_rerouted.spef ECO_RETRY_FILE= ECO_MODE=swap \
	        ECO_PORT_TARGET=$(ECO_PORT_TARGET) ECO_SETUP_KEEP=$(ECO_SETUP_KEEP) \
	        ECO_SLEW_TARGET=$(ECO_SLEW_TARGET) ECO_BUFFER_MARGIN=$(ECO_BUFFER_MARGIN) || exit 1; \
	      grep -q "^eco: .* done$$" $(ECO_WORK)/logs/5_9_eco_swap.log || { echo "eco: the second swap pass did not finish"; exit 1; }; \
	    fi; \
	  elif [ "$(ECO_MODE)" = swap_buffer ]; then \
	    : > $(ECO_WORK)/results/5_eco_blocking.txt; \
	    for round in $$(seq 1 $(ECO_ROUTE_ROUNDS)); do \
	      cp $(ECO_WORK)/results/5_eco_blocking.txt $(ECO_WORK)/results/5_eco_extra.txt; \
	      ECO_ROUTE_STEP=route ECO_ROUTE_PLACED_DEF=$(ECO_ABS)/results/5_eco_placed.def \
	        ECO_ROUTE_LEFS=$(ECO_ABS)/results/5_eco_lefs.txt \
	        ECO_ROUTE_NETS=$(ECO_ABS)/results/5_eco_nets.txt ECO_ROUTE_CELLS=$(ECO_ABS)/results/5_eco_cells.txt \
	        ECO_ROUTE_EXTRA=$(ECO_ABS)/results/5_eco_extra.txt ECO_ROUTE_BLOCKING=$(ECO_ABS)/results/5_eco_blocking.txt \
	        ECO_ROUTE_NETS_OUT=$(ECO_ABS)/results/5_eco_routed_nets.txt ECO_ROUTE_OUT=$(ECO_ABS)/results/5_eco_droute.odb \
	        ECO_ROUTE_REPORTS=$(ECO_ABS)/reports ECO_ROUTE_SIGNAL=$(ECO_ROUTE_SIGNAL) ECO_ROUTE_CLOCK=$(ECO_ROUTE_CLOCK) \
	        ECO_ROUTE_GRT_TCL=$(abspath flow/grt.tcl) OR_SEED=$(ECO_OR_SEED) ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS) \
	        ECO_ROUTE_END_ITER=$(ECO_ROUTE_END_ITER) ECO_ROUTE_SETUP_NETS=$(ECO_ABS)/results/5_eco_setup_nets.txt \
	        ECO_ROUTE_HOLD_CLOCK=$(ECO_ROUTE_HOLD_CLOCK) \
	        $(OPENROAD_EXE) -python -exit $(abspath flow/eco_route.py) > $(ECO_WORK)/logs/5_5_eco_route_$$round.log 2>&1; \
	      status=$$?; \
	      grep '^eco_route:' $(ECO_WORK)/logs/5_5_eco_route_$$round.log; \
	      [ $$status = 0 ] && break; \
	      [ $$status = 3 ] || { tail -20 $(ECO_WORK)/logs/5_5_eco_route_$$round.log; echo "eco: flow/eco_route.py route failed in round $$round"; exit 1; }; \
	      sort -u -o $(ECO_WORK)/results/5_eco_blocking.txt $(ECO_WORK)/results/5_eco_blocking.txt; \
	      cp $(ECO_ABS)/reports/5_eco_drc.rpt $(ECO_ABS)/reports/5_eco_drc_$$round.rpt; \
	      if [ $$round -lt $(ECO_ROUTE_ROUNDS) ] && ! cmp -s $(ECO_WORK)/results/5_eco_blocking.txt $(ECO_WORK)/results/5_eco_extra.txt; then \
	        echo "eco: round $$round of the detailed route left violations; routing the held nets in them too"; \
	      else \
	        echo "eco: round $$round of the detailed route left violations; the clean-up route takes them"; break; \
	      fi; \
	    done; \
	    ECO_ROUTE_STEP=splice ECO_ROUTE_PLACED=$(ECO_ABS)/results/5_eco_placed.odb \
	      ECO_ROUTE_ROUTED=$(ECO_ABS)/results/5_eco_droute.odb \
	      ECO_ROUTE_NETS=$(ECO_ABS)/results/5_eco_routed_nets.txt ECO_ROUTE_OUT=$(ECO_ABS)/results/5_eco_spliced.odb \
	      $(OPENROAD_EXE) -python -exit $(abspath flow/eco_route.py) > $(ECO_WORK)/logs/5_6_eco_splice.log 2>&1 \
	      || { tail -20 $(ECO_WORK)/logs/5_6_eco_splice.log; echo "eco: flow/eco_route.py splice failed"; exit 1; }; \
	    grep '^eco_route:' $(ECO_WORK)/logs/5_6_eco_splice.log; \
	    $(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/eco_cleanup.tcl) RUN_LOG_NAME_STEM=5_7_eco_cleanup \
	      ECO_CLEANUP_THREADS=$(ECO_CLEANUP_THREADS) ECO_CLEANUP_END_ITER=$(ECO_CLEANUP_END_ITER) \
	      ECO_ROUTE_SIGNAL=$(ECO_ROUTE_SIGNAL) ECO_ROUTE_CLOCK=$(ECO_ROUTE_CLOCK) OR_SEED=$(ECO_OR_SEED) || exit 1; \
	    grep '^eco_cleanup:' $(ECO_WORK)/logs/5_7_eco_cleanup.log; \
	    grep -q "^eco_cleanup: .* done$$" $(ECO_WORK)/logs/5_7_eco_cleanup.log || { echo "eco: flow/eco_cleanup.tcl did not finish"; exit 1; }; \
	    $(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/eco_fill.tcl) RUN_LOG_NAME_STEM=5_8_eco_fill || exit 1; \
	    grep -q "^eco_fill: .* done$$" $(ECO_WORK)/logs/5_8_eco_fill.log || { echo "eco: flow/eco_fill.tcl did not finish"; exit 1; }; \
	  else \
	  for attempt in 1 2 3; do \
	    $(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco_$$attempt \
	      ECO_SPEF=$(FLOW_ABS)/results/6_final.spef ECO_RETRY_FILE=$(ECO_ABS)/retry_pins.txt \
	      ECO_MODE=$(ECO_MODE) ECO_PORT_TARGET=$(ECO_PORT_TARGET) ECO_SETUP_KEEP=$(ECO_SETUP_KEEP) \
	      ECO_SLEW_TARGET=$(ECO_SLEW_TARGET) ECO_BUFFER_MARGIN=$(ECO_BUFFER_MARGIN) && break; \
	    pins=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(ECO_WORK)/logs/5_4_eco_$$attempt.log); \
	    [ -n "$$pins" ] || { echo "eco: flow/eco.tcl failed, see $(ECO_WORK)/logs/5_4_eco_$$attempt.log"; exit 1; }; \
	    echo "eco: attempt $$attempt stopped on pins without access points: $$pins"; \
	    echo "$$pins" >> $(ECO_WORK)/retry_pins.txt; \
	  done; \
	  grep -q "^eco: .* done$$" $(ECO_WORK)/logs/5_4_eco_$$attempt.log || { echo "eco: flow/eco.tcl did not finish"; exit 1; }; \
	  fi; \
	  $(ORFS_ECO) do-finish do-gds || exit 1; \
	  echo "$$hash" > $(ECO_WORK)/stamps/eco; \
	  echo "eco: done in $$(( $$(date +%s) - start )) s"; \
	fi
