# Project checks beside sign-off
#
# Each target reads results that the flow has already written; none of them
# starts a flow stage. Name another database with SCAN_DB, LAYOUT_DB or
# PORT_DB, for example the placed one.

FLOW_WORK   ?= build/rtt_tile
CHECKS_WORK ?= build/checks
PYTHON      ?= python3

CHECK_RESULTS := $(FLOW_WORK)/results
RESET_NETLIST ?= $(CHECK_RESULTS)/1_2_yosys.v
SCAN_DB       ?= $(CHECK_RESULTS)/6_final.odb
LAYOUT_DB     ?= $(CHECK_RESULTS)/6_final.odb
PORT_DB       ?= $(CHECK_RESULTS)/6_final.odb

# The starting utilization comes from the synthesized database, which the
# ECO's work folder does not hold: then the flow's is read
LAYOUT_SYNTH  ?= $(if $(wildcard $(CHECK_RESULTS)/1_synth.odb),$(CHECK_RESULTS)/1_synth.odb,build/rtt_tile/results/1_synth.odb)

# Parasitics come from the SPEF beside a database, else from placement
LAYOUT_SPEF   ?= $(wildcard $(basename $(LAYOUT_DB)).spef)
PORT_SPEF     ?= $(wildcard $(basename $(PORT_DB)).spef)

CHECK_OPENROAD = openroad -no_init -no_splash -exit
CHECK_ENV = CHECK_PROJECT=$(CURDIR)

.PHONY: checks check-scan check-reset check-layout check-floorplan check-latency port-table port-table-record

# Every check runs, and the target fails if any of them failed
checks:
	@status=0; \
	for check in check-scan check-reset check-layout port-table check-hold; do \
	  $(MAKE) --no-print-directory $$check || { echo "checks: $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# Shift a pattern through every scan chain
check-scan:
	$(PYTHON) checks/scan_check.py $(SCAN_DB) --work $(CHECKS_WORK)/scan

# Four-state simulation of each reset
check-reset:
	$(PYTHON) checks/reset_check.py $(RESET_NETLIST) --work $(CHECKS_WORK)/reset

# Outline, utilization and Vt mix, then the clock insertion delay at the port registers
check-layout:
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-latency || status=1; \
	exit $$status

check-floorplan:
	$(PYTHON) flow/check_floorplan.py $(LAYOUT_DB) $(LAYOUT_SYNTH)

# Port registers against the budgets' reference arrival, one corner per session
check-latency:
	@mkdir -p $(CHECKS_WORK)
	@status=0; \
	for corner in SS FF; do \
	  $(CHECK_ENV) CHECK_DB=$(LAYOUT_DB) CHECK_SPEF=$(LAYOUT_SPEF) CHECK_CORNER=$$corner \
	    $(CHECK_OPENROAD) checks/clock_latency.tcl 2>&1 | tee $(CHECKS_WORK)/latency_$$corner.log; \
	  test $${PIPESTATUS[0]} = 0 || status=1; \
	  grep -qE '^latency: (PASS|FAIL|N/A) at' $(CHECKS_WORK)/latency_$$corner.log \
	    || { echo "latency: $$corner gave no verdict, see $(CHECKS_WORK)/latency_$$corner.log"; status=1; }; \
	done; \
	exit $$status

# Register file ports, one corner per session
port-table:
	@mkdir -p $(CHECKS_WORK)
	$(CHECK_ENV) CHECK_DB=$(PORT_DB) CHECK_SPEF=$(PORT_SPEF) CHECK_CORNER=SS \
	  PORT_TABLE=$(CHECKS_WORK)/port_table_ss.rst $(CHECK_OPENROAD) checks/port_table.tcl
	$(CHECK_ENV) CHECK_DB=$(PORT_DB) CHECK_SPEF=$(PORT_SPEF) CHECK_CORNER=FF \
	  PORT_TABLE=$(CHECKS_WORK)/port_table_ff.rst $(CHECK_OPENROAD) checks/port_table.tcl

# Keep a run's port tables with its record in runs/RUN/
RUN ?= $(HANDOFF_RUN)
port-table-record: port-table
	@test -n "$(RUN)" && test "$(RUN)" != unnamed || { echo "port-table-record: name the run with RUN=rtt_tile-N"; exit 1; }
	@mkdir -p runs/$(RUN)
	cp $(CHECKS_WORK)/port_table_ss.rst $(CHECKS_WORK)/port_table_ff.rst runs/$(RUN)/

# Hold slack against the specification's 15 ps margin, each mode and corner
# in a session of its own; the lists go to build/checks/hold_MODE_CORNER.tsv
HOLD_DB   ?= $(CHECK_RESULTS)/6_final.odb
HOLD_SPEF ?= $(wildcard $(basename $(HOLD_DB)).spef)

.PHONY: check-hold
check-hold:
	@mkdir -p $(CHECKS_WORK)
	@status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    $(CHECK_ENV) CHECK_DB=$(HOLD_DB) CHECK_SPEF=$(HOLD_SPEF) CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	      HOLD_OUT=$(CHECKS_WORK)/hold_$${mode}_$$corner.tsv $(CHECK_OPENROAD) checks/hold_margin.tcl \
	      > $(CHECKS_WORK)/hold_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E '^hold: (PASS|FAIL)' $(CHECKS_WORK)/hold_$${mode}_$$corner.log \
	      || { echo "hold: $$mode $$corner gave no verdict, see $(CHECKS_WORK)/hold_$${mode}_$$corner.log"; status=1; }; \
	  done; \
	done; \
	exit $$status
