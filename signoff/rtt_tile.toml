# rtt_tile sign-off configuration

include = "signoff/rtt_tile.limits.toml"
design = "design.json"

# A large flat tile: every tool gets four times its usual time
patience = 4

# The flow's work folder; -D flow_work=... names another run
[vars]
flow_work = "build/rtt_tile"

[files]
synth = "$flow_work/results/1_2_yosys.v"
odb = "$flow_work/results/6_final.odb"
gds = "$flow_work/results/6_final.gds"

# Modes
# One SDC serves both; it reads SIGNOFF_MODE for the periods and the case analysis.
[[mode]]
name = "func"
sdc = ["flow/rtt_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rtt_tile.sdc"]

# SRAMs, with typical-only views
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

# Constant and unread ports (the interface description, "Constant and unused bits")
[[allow]]
what = "constant_output"
names = ["leaf_out_slot[4]", "leaf_out_slot[5]", "leaf_out_slot[6]", "leaf_out_slot[7]",
         "node_req_tag[4]", "node_req_tag[5]", "node_req_tag[6]", "node_req_tag[7]"]
reason = "slots and tags are below RAYS (16), so bits 7 to 4 of the eight-bit slot and tag fields are always 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32 bits wide and decoded by word: the byte address's two low bits are ignored"

[[allow]]
what = "unread_input"
names = ["leaf_res_type"]
reason = "an echo of the type byte that leaf_out sent; the tile keeps each leaf's type itself and does not read the echo"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "both resets are outside pins that assert asynchronously and release through a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "with test_mode high the reset synchronizers pass the pins straight through, so that scan controls the resets"

# APB to core handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.req", "u_core_regs.ack", "u_core_reset.rst_synced"]
reason = "four-phase request and acknowledge between apb_clk and core_clk, and the core-in-reset flag into the APB domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.req_write", "u_apb_slave.req_index", "u_apb_slave.req_wdata", "u_core_regs.rdata"]
reason = "held request fields and read snapshot, sampled only after the synchronized request or acknowledge"

# Supply feed points
# The chip's bumps are assumed on every other M9 strap of each rail (43.2 um
# apart) and every 40 um along it. Integration must confirm this grid.
# Written by flow/power_sources.py from the floorplan of the frozen outline
[power]
mode = "func"
sources.VDD = [
  ["M9", 12.240, 22.151], ["M9", 12.240, 62.151], ["M9", 12.240, 102.151], ["M9", 12.240, 142.151],
  ["M9", 55.440, 22.151], ["M9", 55.440, 62.151], ["M9", 55.440, 102.151], ["M9", 55.440, 142.151],
  ["M9", 98.640, 22.151], ["M9", 98.640, 62.151], ["M9", 98.640, 102.151], ["M9", 98.640, 142.151],
  ["M9", 141.840, 22.151], ["M9", 141.840, 62.151], ["M9", 141.840, 102.151], ["M9", 141.840, 142.151],
  ["M9", 185.040, 22.151], ["M9", 185.040, 62.151], ["M9", 185.040, 102.151], ["M9", 185.040, 142.151],
  ["M9", 228.240, 22.151], ["M9", 228.240, 62.151], ["M9", 228.240, 102.151], ["M9", 228.240, 142.151],
]
sources.VSS = [
  ["M9", 30.240, 22.151], ["M9", 30.240, 62.151], ["M9", 30.240, 102.151], ["M9", 30.240, 142.151],
  ["M9", 73.440, 22.151], ["M9", 73.440, 62.151], ["M9", 73.440, 102.151], ["M9", 73.440, 142.151],
  ["M9", 116.640, 22.151], ["M9", 116.640, 62.151], ["M9", 116.640, 102.151], ["M9", 116.640, 142.151],
  ["M9", 159.840, 22.151], ["M9", 159.840, 62.151], ["M9", 159.840, 102.151], ["M9", 159.840, 142.151],
  ["M9", 203.040, 22.151], ["M9", 203.040, 62.151], ["M9", 203.040, 102.151], ["M9", 203.040, 142.151],
  ["M9", 246.240, 22.151], ["M9", 246.240, 62.151], ["M9", 246.240, 102.151], ["M9", 246.240, 142.151],
]

# Hand-off views
# make handoff-eco writes them from the ECO's database, and make views copies
# them to views/. Each view's first lines name the run and commit, so a rebuilt
# view matches only when HANDOFF_RUN names the run that the committed views came from.
[[rebuilt]]
committed = "views/rtt_tile.lef"
built = "build/handoff/rtt_tile.lef"

[[rebuilt]]
committed = "views/rtt_tile_slow.lib"
built = "build/handoff/rtt_tile_slow.lib"

[[rebuilt]]
committed = "views/rtt_tile_fast.lib"
built = "build/handoff/rtt_tile_fast.lib"

[[rebuilt]]
committed = "views/rtt_tile_func_slow.sdc"
built = "build/handoff/rtt_tile_func_slow.sdc"

[[rebuilt]]
committed = "views/rtt_tile_func_fast.sdc"
built = "build/handoff/rtt_tile_func_fast.sdc"

[[rebuilt]]
committed = "views/rtt_tile_shift_slow.sdc"
built = "build/handoff/rtt_tile_shift_slow.sdc"

[[rebuilt]]
committed = "views/rtt_tile_shift_fast.sdc"
built = "build/handoff/rtt_tile_shift_fast.sdc"

# Faults of the project's own checks
# Each build damages a copy of the results under $flow_work, which must then lie
# inside the project (make signoff passes build/rtt_tile-eco); the fault scripts
# refuse an absolute path.
[[fault]]
name = "scan_enable_tied"
build = "FAULT_DB=$flow_work/results/6_final.odb openroad -exit -no_init tests/faults/scan_enable_tied.tcl"
command = "make check-scan FLOW_WORK=$flow_work"
says = "SCAN CHECK FAILED: 1 of 16 chains"
needs = ["$flow_work/results/6_final.odb"]

[[fault]]
name = "reset_ready_held"
build = "python3 tests/faults/reset_ready_held.py $flow_work/results/1_2_yosys.v"
command = "make check-reset FLOW_WORK=$flow_work"
says = "RESET CHECK FAILED"
needs = ["$flow_work/results/1_2_yosys.v"]

[[fault]]
name = "slvt_flood"
build = "FAULT_DB=$flow_work/results/6_final.odb openroad -exit -no_init tests/faults/slvt_flood.tcl"
command = "make check-floorplan FLOW_WORK=$flow_work"
says = "FAIL SLVT share"
needs = ["$flow_work/results/6_final.odb", "build/rtt_tile/results/1_synth.odb"]

[[fault]]
name = "port_register_root_clock"
build = "FAULT_DB=$flow_work/results/6_final.odb openroad -exit -no_init tests/faults/port_register_root_clock.tcl"
command = "make check-latency FLOW_WORK=$flow_work"
says = "latency: FAIL core_clk"
needs = ["$flow_work/results/6_final.odb", "$flow_work/results/6_final.spef"]

[[fault]]
name = "port_table_multicycle"
patch = "tests/faults/port_table_multicycle.patch"
command = "make port-table FLOW_WORK=$flow_work"
says = "is a period or more"
needs = ["$flow_work/results/6_final.odb", "$flow_work/results/6_final.spef"]
