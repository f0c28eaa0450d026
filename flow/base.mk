# The routed layout that the ECO starts from
#
# The flow's detailed route takes two to four hours with twelve to fourteen
# threads on this tile, depending on the machine, so a release's routed
# database is kept under base/ as a generated file, and the release's ECO
# starts from it:
#
#   base/rtt_tile-15/ (the default): the layout of this RTL, written by run
#     rtt_tile-15 (commit 66cc8de: make grt, then make route from
#     base/rtt_tile-15-grt/, see its README.rst);
#   base/release-1.0/: release 1.0's layout, which release 1.1 starts from.
#     Its generator is the flow with BASE=flow at commit 59882b2 (run
#     rtt_tile-11, whose flow is release 1.0's, commit 1c4e742); with the
#     RTL of that release, base/release-1.0/SHA256SUMS names the routed
#     database and netlist that they made (make base-check compares).
#
# For a routed base, base-final synthesizes the RTL, checks that the netlist
# is the one that the routed database was made from, unpacks the database
# into the flow's results and runs the flow's final stage on it (for the
# extracted parasitics that the ECO reads). BASE=flow runs every stage of
# the flow from the RTL instead.
#
# Like the flow's stages, base-final runs again only when the content of its
# inputs changes.

# A base of the grt kind (flow/flow.mk) instead holds the database that the
# grt stage writes: base-grt unpacks it after the same netlist check, and the
# route stage, the final stage and the ECO follow as with BASE=flow.

BASE_INPUTS := $(BASE_DIR)/5_route.odb.xz $(BASE_DIR)/5_route.sdc.xz $(BASE_DIR)/SHA256SUMS \
  $(FLOW_COMMON) flow/final.tcl flow/base.mk

ifeq ($(BASE_KIND),routed)
ECO_BASE_STAGE := base-final
else
ECO_BASE_STAGE := final
endif

# The netlist's (* src *) attributes name the checkout's folder, so the
# netlists are compared without attributes
.PHONY: base-final base-check
base-final: synth
	@test -f $(BASE_DIR)/SHA256SUMS || { echo "base: no $(BASE_DIR)/SHA256SUMS; BASE names a folder under base/ or is flow"; exit 1; }
	@hash=$$( { cat $(FLOW_WORK)/stamps/synth; sha256sum $(BASE_INPUTS); } | sha256sum | cut -c1-64 ); \
	if [ -f $(FLOW_WORK)/results/6_final.spef ] && [ "$$(cat $(FLOW_WORK)/stamps/base-final 2>/dev/null)" = "$$hash" ]; then \
	  echo "base-final: inputs unchanged, keeping $(FLOW_WORK)/results/6_final.spef"; \
	else \
	  echo "base-final: running"; \
	  start=$$(date +%s); \
	  rm -f $(FLOW_WORK)/stamps/base-final; \
	  netlist=$$(perl -pe 's/\(\* .*? \*\)//g' $(FLOW_WORK)/results/1_2_yosys.v | sha256sum | cut -c1-64); \
	  grep -q "^$$netlist  1_2_yosys.v:no-attributes$$" $(BASE_DIR)/SHA256SUMS \
	    || { echo "base: FAILED, the synthesized netlist ($$netlist) is not the one that $(BASE_DIR) was routed from"; exit 1; }; \
	  echo "base: synthesized netlist $$netlist without attributes, as $(BASE_DIR)/SHA256SUMS lists"; \
	  xz -dc $(BASE_DIR)/5_route.odb.xz > $(FLOW_WORK)/results/5_route.odb || exit 1; \
	  xz -dc $(BASE_DIR)/5_route.sdc.xz > $(FLOW_WORK)/results/5_route.sdc || exit 1; \
	  ( cd $(FLOW_WORK)/results && grep -E ' (5_route.odb|5_route.sdc)$$' $(abspath $(BASE_DIR))/SHA256SUMS | sha256sum -c - ) \
	    || { echo "base: FAILED, the unpacked database differs from $(BASE_DIR)/SHA256SUMS"; exit 1; }; \
	  $(ORFS) do-finish || exit 1; \
	  echo "$$hash" > $(FLOW_WORK)/stamps/base-final; \
	  echo "base-final: done in $$(( $$(date +%s) - start )) s"; \
	fi

# Compare the flow's own routed database and netlist with the kept base, after
# make route BASE=flow
base-check:
	@netlist=$$(perl -pe 's/\(\* .*? \*\)//g' $(FLOW_WORK)/results/1_2_yosys.v | sha256sum | cut -c1-64); \
	grep -q "^$$netlist  1_2_yosys.v:no-attributes$$" base/release-1.0/SHA256SUMS \
	  && ( cd $(FLOW_WORK)/results && grep -E ' 5_route.odb$$' $(abspath base/release-1.0)/SHA256SUMS | sha256sum -c - ) \
	  && echo "base-check: PASS, the flow's routed database is base/release-1.0's" \
	  || { echo "base-check: FAIL, the flow's results differ from base/release-1.0"; exit 1; }

# Unpack a globally routed base in place of the flow's stages up to grt
.PHONY: base-grt
base-grt: synth
	@test -f $(BASE_DIR)/SHA256SUMS -a -f $(BASE_DIR)/5_1_grt.odb.xz || { echo "base-grt: $(BASE_DIR) holds no globally routed database"; exit 1; }
	@hash=$$( { cat $(FLOW_WORK)/stamps/synth; sha256sum $(BASE_DIR)/5_1_grt.odb.xz $(BASE_DIR)/5_1_grt.sdc.xz $(BASE_DIR)/SHA256SUMS $(FLOW_COMMON) flow/base.mk; } | sha256sum | cut -c1-64 ); \
	if [ -f $(FLOW_WORK)/results/5_1_grt.odb ] && [ "$$(cat $(FLOW_WORK)/stamps/base-grt 2>/dev/null)" = "$$hash" ]; then \
	  echo "base-grt: inputs unchanged, keeping $(FLOW_WORK)/results/5_1_grt.odb"; \
	else \
	  rm -f $(FLOW_WORK)/stamps/base-grt; \
	  netlist=$$(perl -pe 's/\(\* .*? \*\)//g' $(FLOW_WORK)/results/1_2_yosys.v | sha256sum | cut -c1-64); \
	  grep -q "^$$netlist  1_2_yosys.v:no-attributes$$" $(BASE_DIR)/SHA256SUMS \
	    || { echo "base: FAILED, the synthesized netlist ($$netlist) is not the one that $(BASE_DIR) was laid out from"; exit 1; }; \
	  echo "base: synthesized netlist $$netlist without attributes, as $(BASE_DIR)/SHA256SUMS lists"; \
	  xz -dc $(BASE_DIR)/5_1_grt.odb.xz > $(FLOW_WORK)/results/5_1_grt.odb || exit 1; \
	  xz -dc $(BASE_DIR)/5_1_grt.sdc.xz > $(FLOW_WORK)/results/5_1_grt.sdc || exit 1; \
	  ( cd $(FLOW_WORK)/results && grep -E ' (5_1_grt.odb|5_1_grt.sdc)$$' $(abspath $(BASE_DIR))/SHA256SUMS | sha256sum -c - ) \
	    || { echo "base: FAILED, the unpacked database differs from $(BASE_DIR)/SHA256SUMS"; exit 1; }; \
	  echo "$$hash" > $(FLOW_WORK)/stamps/base-grt; \
	  echo "base-grt: unpacked $(BASE_DIR)"; \
	fi

# Pack the flow's database of a stage as a base folder (BASE_PACK=NAME,
# BASE_PACK_STAGE=grt or route), with the netlist it was laid out from
BASE_PACK_STAGE ?= route
BASE_PACK_FILE = $(if $(filter grt,$(BASE_PACK_STAGE)),5_1_grt,5_route)
.PHONY: base-pack
base-pack:
	@test -n "$(BASE_PACK)" || { echo "base-pack: set BASE_PACK to the folder's name"; exit 1; }
	@test -f $(FLOW_WORK)/results/$(BASE_PACK_FILE).odb || { echo "base-pack: no $(FLOW_WORK)/results/$(BASE_PACK_FILE).odb"; exit 1; }
	mkdir -p base/$(BASE_PACK)
	xz -9 -T 4 -c $(FLOW_WORK)/results/$(BASE_PACK_FILE).odb > base/$(BASE_PACK)/$(BASE_PACK_FILE).odb.xz
	xz -9 -c $(FLOW_WORK)/results/$(BASE_PACK_FILE).sdc > base/$(BASE_PACK)/$(BASE_PACK_FILE).sdc.xz
	( cd $(FLOW_WORK)/results && sha256sum $(BASE_PACK_FILE).odb $(BASE_PACK_FILE).sdc 1_2_yosys.v; \
	  echo "$$(perl -pe 's/\(\* .*? \*\)//g' 1_2_yosys.v | sha256sum | cut -c1-64)  1_2_yosys.v:no-attributes" ) > base/$(BASE_PACK)/SHA256SUMS
	cat base/$(BASE_PACK)/SHA256SUMS
