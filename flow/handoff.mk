# rtt_tile hand-off views

HANDOFF_DIR ?= build/handoff
HANDOFF_RUN ?= unnamed
HANDOFF_SOURCE := $(shell git log -1 --format=%h -- rtl flow Makefile design.json 2>/dev/null)$(if $(shell git status --porcelain -- rtl flow Makefile design.json 2>/dev/null),-modified)
HANDOFF_COMMIT ?= $(HANDOFF_SOURCE)
VIEWS_DIR ?= views
VIEW_FILES := rtt_tile.lef rtt_tile_slow.lib rtt_tile_fast.lib \
  rtt_tile_func_slow.sdc rtt_tile_func_fast.sdc rtt_tile_shift_slow.sdc rtt_tile_shift_fast.sdc

.PHONY: handoff handoff-eco handoff-views views ports

handoff: final
	@$(MAKE) --no-print-directory handoff-views FLOW_RESULTS_DIR=$(FLOW_ABS)/results

handoff-eco: eco
	@$(MAKE) --no-print-directory handoff-views FLOW_RESULTS_DIR=$(ECO_ABS)/results

# Write each view in a session of its own: SS for the slow Liberty view, the
# abstract and the netlist, FF for the fast view, and one SDC for each mode and
# corner, since the port budgets resolve to other delays at each corner. The
# sessions of each group run side by side.
# HANDOFF_RUN names the run in every view's first lines.
HANDOFF_GROUPS := "slow fast func_slow" "func_fast shift_slow shift_fast"

handoff-views:
	@test -n "$(FLOW_RESULTS_DIR)" || { echo "handoff: set FLOW_RESULTS_DIR"; exit 1; }
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	@for group in $(HANDOFF_GROUPS); do \
	  for session in $$group; do \
	    echo "handoff: $$session session"; \
	    FLOW_RESULTS=$(abspath $(FLOW_RESULTS_DIR)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) FLOW_SDC=$(abspath flow/rtt_tile.sdc) \
	      HANDOFF_SESSION=$$session HANDOFF_RUN='$(HANDOFF_RUN)' HANDOFF_COMMIT='$(HANDOFF_COMMIT)' HANDOFF_SOURCE='$(HANDOFF_SOURCE)' \
	      openroad -exit -no_init flow/handoff.tcl > $(HANDOFF_DIR)/handoff_$$session.log 2>&1 \
	      || touch $(HANDOFF_DIR)/failed_$$session & \
	  done; \
	  wait; \
	  for session in $$group; do \
	    test ! -f $(HANDOFF_DIR)/failed_$$session \
	      || { echo "handoff: $$session session failed, see $(HANDOFF_DIR)/handoff_$$session.log"; exit 1; }; \
	  done; \
	done
	cp $(FLOW_RESULTS_DIR)/6_final.gds $(HANDOFF_DIR)/rtt_tile.gds
	cp $(FLOW_RESULTS_DIR)/6_final.spef $(HANDOFF_DIR)/rtt_tile_slow.spef
	cp $(FLOW_RESULTS_DIR)/6_final.spef $(HANDOFF_DIR)/rtt_tile_fast.spef
	@ls -l $(HANDOFF_DIR)

# Copy the small views to the folder that is committed
views:
	@for file in $(VIEW_FILES); do \
	  test -f $(HANDOFF_DIR)/$$file || { echo "views: no $(HANDOFF_DIR)/$$file; run make handoff-eco first"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_DIR)
	cp $(addprefix $(HANDOFF_DIR)/,$(VIEW_FILES)) $(VIEWS_DIR)/

# Port table of the final database
PORTS_DB  ?= $(ECO_WORK)/results/6_final.odb
PORTS_DOC ?= doc/ports.rst

ports:
	PORTS_DB=$(abspath $(PORTS_DB)) PORTS_DOC=$(abspath $(PORTS_DOC)) FLOW_SDC=$(abspath flow/rtt_tile.sdc) \
	  HANDOFF_RUN='$(HANDOFF_RUN)' HANDOFF_COMMIT='$(HANDOFF_COMMIT)' HANDOFF_SOURCE='$(HANDOFF_SOURCE)' \
	  openroad -exit -no_init flow/port_list.tcl
