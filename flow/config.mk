# rtt_tile flow settings

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# design
export DESIGN_NAME     = rtt_tile
export DESIGN_NICKNAME = rtt_tile
export PLATFORM        = asap7

export VERILOG_FILES     ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(FLOW_DIR)/rtt_tile.sdc
export FLOW_SDC           = $(FLOW_DIR)/rtt_tile.sdc

# macros
SRAM_MACROS = fakeram7_64x256 fakeram7_128x64 fakeram_256x128 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# fakeregfile_64x64 has no layout
export GDS_ALLOW_EMPTY = fake.*

# corners
# Synthesis maps at the slow corner; every later stage times slow and fast together.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT   = LVT RVT SLVT

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 937.5
export ADDER_MAP_FILE         =
# The FSM pass is off: it recodes u_ray_retire.free_slot and u_apb_slave.state
# to one-hot, and the rtl comparison can't pair the recoded state with the RTL's.
export SYNTH_ARGS             = -noabc -nofsm
export SYNTH_HIERARCHICAL     = 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl

# floorplan
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/outline.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export CORE_UTILIZATION_TARGET = 50
export CORE_ASPECT = 1.5

# ABC's buffers are removed, not repaired, at the floorplan: without placement the
# repair has no wires to time and took nine minutes of a run.
export REMOVE_ABC_BUFFERS = 1

# placement
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan.tcl
export TNS_END_PERCENT       = 100
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_check.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl

# final report
export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/final.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt.tcl
# The global-route hold pass runs only with the extra hold of the flow mode
# (flow/rtt_tile.sdc); release 1.0's flow had neither
export RTT_EXTRA_HOLD ?= 0
ifeq ($(RTT_EXTRA_HOLD),1)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_hold.tcl
endif

# run control
export NUM_CORES = 12
export OR_SEED   = 42
export SKIP_REPORT_METRICS = 1
