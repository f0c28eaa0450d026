# rtt_tile flow targets
#
# Each stage starts from the database that the stage before it saved. A stage
# runs again when the content of its inputs changes: its stamp holds the sha256
# of those files, of the stamp before it and of the flow's command line.

FLOW_WORK   ?= build/rtt_tile
FLOW_CONFIG := flow/config.mk
FLOW_ABS    := $(abspath $(FLOW_WORK))

# Yosys maps plain flops to DFFHQx4, which has no scan twin. The platform
# overwrites DONT_USE_CELLS, so it is set here on ORFS's command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_VARS = DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(FLOW_ABS) \
  RESULTS_DIR=$(FLOW_ABS)/results \
  LOG_DIR=$(FLOW_ABS)/logs \
  REPORTS_DIR=$(FLOW_ABS)/reports \
  OBJECTS_DIR=$(FLOW_ABS)/objects \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  $(if $(FLOW_VERILOG),VERILOG_FILES='$(abspath $(FLOW_VERILOG))')

# ORFS runs its steps one at a time. Its do- targets carry no order among
# themselves, so a free slot of the caller's make -j would start them together.
ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) $(FLOW_VARS)
FLOW_KEY = $(FLOW_DONT_USE) $(FLOW_VERILOG)

FLOW_COMMON := $(FLOW_CONFIG) flow/rtt_tile.sdc flow/flow.mk

# The base that the ECO starts from (flow/base.mk)
# A folder under base/ holds either a routed database (5_route.odb.xz) or a
# globally routed one (5_1_grt.odb.xz), from which the route stage runs the
# detailed route; flow runs every stage from the RTL.
BASE ?= rtt_tile-15
BASE_DIR := base/$(BASE)
BASE_KIND := $(if $(filter flow,$(BASE)),flow,$(if $(wildcard $(BASE_DIR)/5_1_grt.odb.xz),grt,routed))
ROUTE_AFTER := $(if $(filter grt,$(BASE_KIND)),base-grt,grt)
RTL_SOURCES  = $(if $(FLOW_VERILOG),$(FLOW_VERILOG),$(sort $(wildcard rtl/*.sv)))

# stage(name, inputs, result, ORFS targets, stage before)
define flow_stage
.PHONY: $(1)
$(1): $(5)
	@mkdir -p $(FLOW_WORK)/stamps
	@hash=$$$$( { echo '$(FLOW_KEY)'; cat $(if $(5),$(FLOW_WORK)/stamps/$(5)) /dev/null; \
	  sha256sum $(2); } | sha256sum | cut -c1-64 ); \
	if [ -f $(FLOW_WORK)/results/$(3) ] && [ "$$$$(cat $(FLOW_WORK)/stamps/$(1) 2>/dev/null)" = "$$$$hash" ]; then \
	  echo "$(1): inputs unchanged, keeping $(3)"; \
	else \
	  echo "$(1): running"; \
	  rm -f $(FLOW_WORK)/stamps/$(1); \
	  start=$$$$(date +%s); \
	  $(ORFS) $(4) || exit 1; \
	  echo "$$$$hash" > $(FLOW_WORK)/stamps/$(1); \
	  echo "$(1): done in $$$$(( $$$$(date +%s) - start )) s"; \
	fi
endef

$(eval $(call flow_stage,synth,$(FLOW_COMMON) flow/synth_keep.tcl $(RTL_SOURCES),1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth,))
$(eval $(call flow_stage,floorplan,$(FLOW_COMMON) flow/outline.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl,2_floorplan.odb,do-floorplan,synth))
$(eval $(call flow_stage,place,$(FLOW_COMMON) flow/scan.tcl flow/place_check.tcl,3_place.odb,do-place,floorplan))
$(eval $(call flow_stage,cts,$(FLOW_COMMON) flow/cts.tcl flow/port_balance.tcl,4_cts.odb,do-cts,place))
$(eval $(call flow_stage,grt,$(FLOW_COMMON) flow/grt.tcl flow/grt_hold.tcl,5_1_grt.odb,do-5_1_grt,cts))
$(eval $(call flow_stage,route,$(FLOW_COMMON),5_route.odb,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(ROUTE_AFTER)))
$(eval $(call flow_stage,final,$(FLOW_COMMON) flow/final.tcl,6_final.gds,do-finish do-gds,route))

# Global placement alone
# These are the first three steps of place, so the database is the one that
# the full flow places globally. CI stops here, before resizing and detailed
# placement.
$(eval $(call flow_stage,global-place,$(FLOW_COMMON) flow/scan.tcl,3_3_place_gp.odb,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,floorplan))

# Constraints and taps on the placed database
.PHONY: early
early: place
	signoff run signoff/rtt_tile.toml -j 4 --early $(FLOW_WORK)/results/3_place.odb --out $(abspath build/signoff-early)

# Floorplan and scan targets
.PHONY: floorplan-check
floorplan-check: place
	python3 flow/check_floorplan.py $(FLOW_WORK)/results/3_place.odb

# CI checks on the globally placed database
CI_PLACED := $(FLOW_WORK)/results/3_3_place_gp.odb

.PHONY: global-place-check ci-early ci-floorplan-check ci-flow
global-place-check: global-place
	$(ORFS) run RUN_SCRIPT=$(abspath flow/global_place_check.tcl) RUN_LOG_NAME_STEM=3_3_place_check

ci-early: global-place
	signoff run signoff/rtt_tile.toml -j 4 --early $(CI_PLACED) --out $(abspath build/signoff-early)

ci-floorplan-check: global-place
	python3 flow/check_floorplan.py --global-placement $(CI_PLACED)

ci-flow: global-place-check ci-early ci-floorplan-check
