# Routed-database ECO stage
#
# Starts from the routed database and final extraction of the base
# (flow/base.mk: release 1.0's routed layout, or the flow's own), runs
# flow/eco.tcl in a work folder of its own, then the flow's final stage and
# GDS there. Like the flow's stages it runs again when the content of its
# inputs changes: its stamp holds the sha256 of the final stage's stamp and of
# the ECO's scripts. Sign-off and the project's checks then read ECO_WORK.

ECO_WORK ?= build/rtt_tile-eco
ECO_ABS  := $(abspath $(ECO_WORK))
ECO_INPUTS := flow/eco_retry_pins.txt flow/eco.tcl flow/port_balance.tcl flow/vt_swap.tcl flow/eco.mk flow/rtt_tile.sdc

# swap: flavour changes only, no new detailed route (see flow/eco.tcl);
# route: new cells and an incremental detailed route; swap_route: the swaps,
# then buffers and an incremental detailed route for what they left.
# Release 1.1 uses swap: in run rtt_tile-12 the incremental detailed route of
# swap_route's 1,406 hold buffers took 45 min for its first pass on this
# tile (3,708 violations) and as long again for each further pass, since
# every pass visits the whole die, so it was stopped (runs/rtt_tile-12.rst).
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
# Setup slack that a hold swap must leave through the cell (ps)
ECO_SETUP_KEEP ?= 10
# Slew that the swap mode repairs down to, below the SDC's 250 ps limit, since
# sign-off extracts the parasitics again (ps)
ECO_SLEW_TARGET ?= 240

ECO_VARS = WORK_HOME=$(ECO_ABS) RESULTS_DIR=$(ECO_ABS)/results LOG_DIR=$(ECO_ABS)/logs \
  REPORTS_DIR=$(ECO_ABS)/reports OBJECTS_DIR=$(ECO_ABS)/objects
ORFS_ECO = $(ORFS) $(ECO_VARS)

.PHONY: eco
eco: $(ECO_BASE_STAGE)
	@hash=$$( { cat $(FLOW_WORK)/stamps/$(ECO_BASE_STAGE); echo $(ECO_MODE) $(ECO_PORT_TARGET) $(ECO_SETUP_KEEP) $(ECO_SLEW_TARGET) $(ECO_BUFFER_MARGIN); sha256sum $(ECO_RETRY_FILE); sha256sum $(ECO_INPUTS); } | sha256sum | cut -c1-64 ); \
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
	  $(ORFS_ECO) do-finish do-gds || exit 1; \
	  echo "$$hash" > $(ECO_WORK)/stamps/eco; \
	  echo "eco: done in $$(( $$(date +%s) - start )) s"; \
	fi
