# Caura-RTT

Caura-RTT is the ray traversal tile of a GPU shader cluster. It takes up to
`RAYS` rays from the dispatch block, walks each one through a six-wide
quantized BVH whose nodes it caches from the cluster L1, and hands every leaf
it reaches to the cluster's intersection unit. It is built as one flat ASAP7
hard macro, `rtt_tile`, clocked at 1.067 GHz (937.5 ps), with ten SRAM macros
and a 32-bit APB port on its own clock.

![Final tile, instances and macros](runs/layout.png)

The picture is the final database of run rtt_tile-17, the layout of release
1.2 (see `runs/`), drawn by `make picture`: instances and macros, no wires.
Macros: the ray SRAM in the south-west corner, the four node data SRAMs in
the south-east, the tag SRAM above them and the four stack register files
along the north edge.

## Releases

| Release | Commit | Layout | Signed off | Open at the release |
|---|---|---|---|---|
| 1.0 | 1c4e742 | run rtt_tile-10 | yes, `SIGNOFF PASS rtt_tile: 31 passed; not applicable: frozen, antenna, levels`, every project check passed | the specification's 15 ps hold margin (635 endpoints under it at FF in func and in shift; run rtt_tile-11) |
| 1.1 | 58d6b28 | run rtt_tile-12: release 1.0's routed layout with a hold ECO of cell flavours | yes, `SIGNOFF PASS rtt_tile: 31 passed; not applicable: frozen, antenna, levels` at 58d6b28, every project check passed but `check-hold` (`runs/release-1.1.rst`) | the 15 ps hold margin (594 endpoints at FF in each mode, 1 at SS); four defects at the ports and three timing items found after the release (`doc/release.rst`, Release 1.1, Found after the release) |
| 1.2 | cfbb92e | run rtt_tile-17: the ECO of run rtt_tile-15's routed layout of the mended RTL | yes, `SIGNOFF PASS rtt_tile: 31 passed; not applicable: frozen, antenna, levels` at cfbb92e, `rebuilt` 7 of 7, every project check passed but `check-hold` (`runs/release-1.2.rst`) | the 15 ps hold margin (98 endpoints at FF in each mode, 2 at SS), the `check-hold` row of `signoff/pending` |

**Status: release 1.2 (commit cfbb92e, run rtt_tile-17) is the latest release and is signed off: `make signoff HANDOFF_RUN=rtt_tile-17` at that commit, on run rtt_tile-17's layout, ended `SIGNOFF PASS rtt_tile: 31 passed` with `rebuilt` 7 of 7, and every project check passed but `check-hold`, so the command exits 2 (`runs/release-1.2.rst`). Releases 1.1 and 1.0 are signed off too.** `signoff/pending` holds one row, `check-hold`: the specification's 15 ps hold margin, which 98 endpoints at FF in each mode and 2 at SS miss on release 1.2's layout (section Hold margin). Every other project check passes.

Release 1.2 mends what release 1.1 did wrong at its ports and times what
its constraints left out:

- A slot whose outstanding-leaf count is above 249 is not selected until
  results bring it down, so the 8-bit count never wraps (commits d3a4daa,
  e2b560f; bench run `leaf_count`).
- Slots in RETIRE are read in turn, so a ray's ID is on `ray_done` at most
  6 x `RAYS` + 1 cycles after its last result (commit a8adf8a; bench run
  `retire_order`).
- The handshake outputs of each domain are gated by its reset
  synchronizer's flops, so none stands at 1 at the first clock edge of a
  reset (commits abf4cf8, 66cc8de; checked at every reset of every bench
  run).
- `leaf_out_slot` and `node_req_tag` bits [7:SLOT_BITS] are constant 0
  (commit c2012b3; checked in every bench run).
- `scan_en` is bounded at one core period from its pin to every `SE` pin in
  `shift` and in the flow's mode, as the asynchronous input it is (commits
  ac163e4 to 66cc8de).
- `make check-latency` measures every port register, early and late,
  against the register that the port budgets count from, at SS and FF
  (commit 9f3429e), and the ECO balances the port registers around that
  register (commits 6502514, c777735).
- The hand-off constraints come as one file for each mode and corner
  (`rtt_tile_MODE_slow.sdc`, `rtt_tile_MODE_fast.sdc`), each resolved at
  its own corner (commit 77d886e).

Each of the four RTL mends has a bench check that fails on release 1.1's
RTL (`doc/specification.rst`, Bench runs). `doc/release.rst` gives each
release's results and what changed for an integrator, and
`doc/integration.rst` is the integration notes of the latest release.

How to build each release, from an empty build folder:

- Release 1.2: check out commit cfbb92e and run `make signoff
  HANDOFF_RUN=rtt_tile-17`. It synthesizes the RTL, stops unless the
  netlist is the one that run rtt_tile-15's routed database was laid out
  from, unpacks that database (`base/rtt_tile-15/`, a generated file that
  `make base-pack` wrote from run rtt_tile-15's detailed route), and runs
  the ECO, the final stage, the GDS, the hand-off views, the sign-off
  command and the project's checks. Run rtt_tile-17 (`runs/rtt_tile-17.rst`)
  made the layout at commit 923cf93 with `SIGNOFF_RECORD=1`, which also
  wrote `runs/signoff.csv`. `make signoff BASE=flow` runs every stage from
  the RTL instead; run rtt_tile-15 took 1 h 28 min for global routing and
  3 h 52 min on fourteen threads for the detailed route.
- Release 1.1: check out commit 58d6b28 and run `make signoff
  HANDOFF_RUN=rtt_tile-12`. It lays out from release 1.0's routed database
  (`base/release-1.0/`) in the same way.
- Release 1.0: check out commit 1c4e742 and run `make signoff
  HANDOFF_RUN=rtt_tile-10`, which runs every stage of the flow, the
  detailed route included (7 h 2 min from an empty build folder at commit
  59882b2).

The release run of release 1.2 on a machine of 15 cores at 2.0 GHz (run
rtt_tile-17):

| Stage | Time |
|---|---|
| Synthesis (`synth`) | 477 s |
| Netlist check, unpacking and final stage of the base (`base-final`) | 435 s |
| ECO, final stage and GDS (`eco`) | 885 s |
| Hand-off views | 193 s |
| Sign-off and the project's checks, side by side | 57 min 55 s (`-j 12`; the checks ended first) |
| Whole `make signoff` | 5,465 s (1 h 31 min) |

ECO modes that no release uses stay in the tree and run only when
`ECO_MODE` names them (`flow/eco.mk`); neither `make signoff` nor CI runs
them:

- `ECO_MODE=swap_route` (`flow/eco.tcl`): hold buffers after the swaps and
  an incremental detailed route of the whole database. It last ran at
  commit 6095963, in the trial that run rtt_tile-12 records; its detailed
  route took 45 min a pass and was stopped.
- `ECO_MODE=swap_buffer` (`flow/eco_route.py`, `flow/eco_fill.tcl`,
  `flow/eco_cleanup.tcl`): the buffers routed with every other wire held.
  It ran at commit 69e1296 (run rtt_tile-13, failed sign-off's `drc` and
  `routing`) and at commit b75ac80 (run rtt_tile-14, did not end).
- `ECO_MODE=swap_reroute` (`flow/eco_reroute.tcl`,
  `flow/eco_retry_pins.txt`): the buffers' nets routed again in the whole
  database with the clock tree's non-default rules taken off, then a second
  swap pass. Its steps ran as experiments at commits b3c19f3 to 985770d
  (`runs/eco-reroute-1.rst`); as a mode it has been in the tree since
  commit 10d5b73 and no `make signoff` has run it.

### Hold margin

Sign-off judges hold against 0 and passes it; the specification also keeps
15 ps of hold slack on every endpoint, for the 4 to 6 ps that flat timing at
the chip reads worse. `make check-hold`, one of the checks that `make
signoff` runs, reads release 1.2's layout one corner a session with the
hand-off SPEF and fails on these endpoints, the same in func and shift,
listed with slack and cause in `runs/rtt_tile-17/hold_MODE_CORNER.tsv`:

| Cause | At FF | Worst (ps) |
|---|---|---|
| scan link through cells | 42 | +5.00 (`u_box_lanes.point_q[61]` to `u_ray_intake.ray_q[144]/SI`) |
| SRAM input | 30 | +6.06 (`u_node_cache.u_node_ram_3` `wd_in[120]`) |
| register data path | 8 | +7.25 (to `u_leaf_handoff.g_entry[15].type_q[5]/D`) |
| input port | 4 | +7.70 (`scan_in[15]`) |
| scan link, flop to flop | 14 | +12.16 |
| at SS: `scan_in[14]` and `scan_in[15]` to the first flop of their chain | 2 | +11.71 |

The ECO's hold repair (`flow/vt_swap.tcl`) found no cell on these paths
that it could swap to a slower flavour without losing setup or hold
elsewhere, and a flop-to-flop scan link has no cell to slow. Buffering them
needs a routed ECO, and the three tried (above) either took too long a pass
on this tile or failed sign-off; their records are `runs/rtt_tile-12.rst`,
`runs/rtt_tile-13.rst`, `runs/rtt_tile-14.rst` and
`runs/eco-reroute-1.rst`.

### RTL freeze

The RTL was frozen at commit d0db54e, the RTL of run rtt_tile-2, and the
outline with it: core 245.43 x 163.62 um, die 251.91 x 167.94 um (aspect
1.5, long edge south, 50% starting utilization), as the specification
derives under Floorplan. An RTL change after the freeze needs a reason from
a report, a review or a failing test. Two were made: every SRAM clock pin is
gated by its macro's enables (commit cb90146, merged in 439d481), for the
static IR drop that run rtt_tile-7 reported and the requirements' clock
gating, and the four port mends of release 1.2 (above), for bench runs that
fail on release 1.1.

## Targets and measured results

Every measured figure below comes from run rtt_tile-17, the layout of
release 1.2: the sign-off command's report and the project's checks of that
`make signoff`. Earlier releases' figures are in `doc/release.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Hit visit latency, selection to next eligibility | at most 18 cycles | 18 | `test=latency`, sign-off bench |
| Peak node visits per 1,000 cycles, warm cache | at least 499 | 500 | `test=peak`, sign-off bench |
| Finished ray to `ray_done` | at most 6 x `RAYS` + 1 = 97 cycles | 61 at most | sign-off bench |
| Results against the reference model | bit for bit | all twelve bench runs pass | sign-off bench |
| Line and branch coverage | 90% | 99.84% of lines, 99.38% of branches | sign-off |
| Mutants caught (all / control) | 85% / 70% | 26 of 30 (86.7%) / 20 of 20 | sign-off |
| Placed standard cells | about 52,000 (estimate); 178,000 planned | 89,958 after synthesis at `RAYS` = 16, the smallest size; 110,311 placed after the tree, hold repair and routing | sign-off |
| Core clock, setup at SS | 937.5 ps | +6.0 ps (func, SS); +153.3 ps at TT, +206.3 ps at FF | sign-off |
| Hold at SS and FF | 8 ps uncertainty | +11.7 ps at SS, +5.0 ps at FF, in func and in shift | sign-off |
| Hold margin after the ECO | 15 ps (specification) | not met: 98 endpoints under 15 ps at FF in func and in shift, 2 at SS (section Hold margin) | `make check-hold` (`runs/rtt_tile-17/`) |
| Port registers against the register that the port budgets count from, `core_clk` | within 30 ps, early and late, at every corner | met: at SS early -23.1 to +21.0 ps, late -22.4 to +23.2 ps from `u_box_lanes.tmax_cull[6]`; at FF early -16.6 to +8.1 ps, late -17.5 to +11.1 ps from `u_ray_intake.ray_q[275]`; `apb_clk` within 2.4 ps at both; sign-off's port skew 22.7 ps at SS against its 46.9 ps bar | `make check-latency` at SS and FF; sign-off |
| `scan_en` to every `SE` pin, in `shift` | at most 937.5 ps (asynchronous input) | met on each of the 12,981 pins: at most 607.9 ps at SS (slack +329.6 ps), 379.0 ps at FF (+558.6 ps) | sign-off timing of `shift` (its `sta.tsv` at SS and FF) |
| Clock slew at clock pins | at most 60 ps at TT | 40.1 ps, 0 of 12,778 pins over | sign-off |
| Slew on data pins | the SDC's 250 ps | passed, worst 237.5 ps at SS | sign-off |
| Register file ports, worst slack at SS and FF | table | every port positive: least setup 12.3 ps (result write, SS), least hold 16.0 ps (intake write, FF) | `make port-table` (`runs/rtt_tile-17/`) |
| Outline | aspect 1.5, long edge south, 50% starting utilization, die at most 42,306 um2 | core 245.43 x 163.62 um, die 251.91 x 167.94 um = 42,305.8 um2 | sign-off goals and `flow/check_floorplan.py` |
| SLVT share | at most 25% of cells | 8.5% (9,376 of 110,311) | `flow/check_floorplan.py` |
| Routing layers | signals M2 to M7 | M2 to M7, 602,460 um; sign-off routing passed | sign-off |
| Static IR drop | at most 3% per rail | 0.97% on VDD, 0.97% on VSS | sign-off |
| Power | (reported) | 54.2 mW on the workload at TT (SRAM macros 26.5 mW, an estimate on their typical-only views) | sign-off |
| Scan | chains of at most 1,000 flops | 16 chains, longest 848 flops | `make check-scan` |
| Scan shift through every chain | every chain passes | passed, 16 chains, longest 848 shifts | `make check-scan` |
| No unknown control output after each reset | four-state simulation | passed for both resets, core alone and APB alone | `make check-reset` |
| DRC, LVS, antennas | sign-off | DRC and LVS passed (DRC: 0 judged violations in the 89 of 442 windows read); antenna not applicable (the kit has no antenna rules) | sign-off |
| Netlist against the RTL | sign-off `rtl` | passed; one of 40,010 compare points rests on random runs | sign-off |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, macros, clock gates and synchronizers behind wrappers |
| `tb/` | the tile testbench, its port models, macro and clock-gate models, unit benches in `tb/unit/` |
| `model/` | the bit-exact reference model, the case generator and the Murphi models of the node cache |
| `tests/cases/` | test data written by `model/gen_cases.py` and `tb/unit/box_lanes_cases.py` |
| `tests/faults/` | the deliberate faults that sign-off plants to show that the project's own checks catch them |
| `views/` | the committed hand-off views (LEF, Liberty at SS and FF, SDC for each mode and corner), written by `make handoff-eco` and `make views` |
| `flow/` | constraints, ORFS settings and the floorplan, power grid, scan and clock-tree scripts |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, node cache model checking, integration notes, port table, release notes |
| `runs/` | the table of runs, their records and the layout picture |
| `base/` | routed databases, compressed, from which `make signoff` lays out a release (generated by `make base-pack`; each folder's `README.rst` names its generator): `rtt_tile-15/` for release 1.2 and the main branch, `release-1.0/` for release 1.1 at commit 58d6b28; `rtt_tile-15-grt/` holds the globally routed database of run rtt_tile-15 (`flow/base.mk`) |

## Tools

The project needs these installed tools and builds from its own checkout:

- `signoff`, the machine's sign-off command. It is the project's sign-off, and
  only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD and
  Yosys with `read_slang`.
- Verilator 5 for the benches and the scan shift check, Icarus Verilog for
  the reset check, Python 3.11 for the model, `rumur` (Debian) for `make
  model`, and ImageMagick's `convert` for `make picture`.
- `xz` and `perl`, with which `make signoff` unpacks the routed database in
  `base/` and compares the synthesized netlist with it (`flow/base.mk`).

## Commands

The test command is `.ci/run`. It installs the packages that it needs, gives
the tools a home folder of their own when `HOME` is empty or not writable,
and then calls

    make -j 4 ci SIGNOFF_JOBS=N

where N is the number of cores (`nproc`) less two, and at least 4. Two halves
run side by side:

- The function half runs the model self-test, the unit benches and `signoff
  run --only lock,design,bench,coverage,mutants` on N cores.
- The flow half runs synthesis, the floorplan and global placement with scan
  stitching (`make global-place`, the first three placement steps of ORFS),
  then three checks on the globally placed database `3_3_place_gp.odb`, side
  by side: the placement gate `flow/global_place_check.tcl`, `signoff run
  --early` and `flow/check_floorplan.py --global-placement`.

The gate fails on a constraint that matches nothing, an unconstrained
endpoint, a macro that is not fixed inside the core or that overlaps
another, a supply pin off its supply net, or a break in the power grid.
Cells are not on their rows before detailed placement, so on this database
the gate checks the grid's connection to the macros and taps only and skips
cell legality, and the floorplan check does not look for cells in the macro
halos. Resizing, detailed placement and those checks run in `make place`,
which CI leaves out. The global placement in CI is the one that the full
flow makes: `3_3_place_gp.odb` of the CI stage and of `make place` have the
same SHA-1, and `make place` at commit 48f825f writes the same `3_place.odb`
as at commit 327181d.

The table gives the measured times. The first column is `make -j 2 ci` at
commit 327181d, and the other two are `.ci/run` at commit 48f825f. Every run
started from an empty build folder with an empty `HOME` and was held to 8 of
the machine's 15 cores with `taskset`, so `nproc` gave 8 and N was 6. Other builds shared the
machine during all three runs (load average 7 to 17), so a figure can move
by a minute or more from run to run.

| Part | Before | After, run 1 | After, run 2 |
|---|---|---|---|
| Unit benches | 144 s, before the mutant run | 97 s, beside it | 83 s, beside it |
| `signoff run` with coverage and mutants | 983 s on 4 cores | 795 s on 6 cores | 674 s on 6 cores |
| Function half | 18 min 48 s | 13 min 16 s | 11 min 15 s |
| Synthesis | 283 s | 318 s | 278 s |
| Floorplan | 74 s | 85 s | 63 s |
| Placement | 549 s (global, resizing, detailed) | 443 s (global only) | 342 s (global only) |
| Checks on the placed database | 131 s, one after another | 135 s, side by side | 124 s, side by side |
| Flow half | 17 min 17 s | 16 min 21 s | 13 min 28 s |
| Whole command | 18 min 49 s | 16 min 21 s | 13 min 28 s |

The flow half is now the longer one, and global placement is its largest
step: `global_placement` itself took 253 s before, and 360 s and 271 s
after, as the load on the machine changed. Every run passed, with the same
mutant verdicts (26 of 30 and 18 of 20 caught). The command has not been
timed on the CI machine since this change. A later `.ci/run` at commit
439d481 (the SRAM clock gates and the new synthesis and grid), from an empty
build folder and held to 4 cores with `taskset`, passed in about 15 minutes
while a layout run used the other cores. At commit 431ffa2 (release 1.0's records), `.ci/run`
from an empty build folder with an empty `HOME`, held to 8 cores with
`taskset` on an otherwise idle machine, ran in about 15 minutes (17:48 to
18:03 UTC); its exit status was not captured, and its log shows every part
passing (unit benches, the `--only` sign-off run with coverage and mutants,
the placement gate, `--early` and the floorplan check) and no make error.
At commit f32d618, `.ci/run` in a new clone with an empty `HOME` on an
otherwise idle machine of 15 cores ended with exit status 0 after 1,395 s
(`runs/rtt_tile-11.rst`). At release 1.1's commit 58d6b28, in a new clone
with an empty `HOME`, held to 5 cores with `taskset` beside the release's
sign-off run, it ended with exit status 0 after 1,732 s
(`runs/release-1.1.rst`). At commit 63b8521 (the RTL mends after release 1.1), in a new clone with
an empty `HOME`, held to 5 cores with `taskset` beside run rtt_tile-15, it
ended with exit status 0 after 2,390 s; the mutant run caught 26 of 30 (all)
and 20 of 20 (control), and coverage read 99.84% of lines and 99.38% of
branches.

Other targets:

| Target | Does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model (byte-identical on a rerun) |
| `make model-test` | the reference model's self-test |
| `make model` | the two Murphi models of the node cache (outside CI) |
| `make unit` | the unit benches |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow stages, each restarting from the saved database of the stage before (`grt` is global routing with its repair, `route` the detailed route and fill); a stage reruns when the content of its inputs changes |
| `make base-pack BASE_PACK=NAME BASE_PACK_STAGE=grt` or `route` | writes `base/NAME/` from the flow's database of that stage, compressed, with the SHA-256 of the database and of the netlist it was laid out from; `BASE=NAME` then starts from it |
| `make global-place` | global placement alone (ORFS steps 3_1 to 3_3, scan stitching included), the stage at which CI stops; it writes the same `3_3_place_gp.odb` as `make place` |
| `make eco` | the routed-database ECO (`flow/eco.tcl`) on the extracted parasitics of both corners, read before the constraints: port-register clock balance around the register that the port budgets count from, and hold repair toward the 15 ps margin by threshold-voltage swaps only, which keep every wire, taking back any swap that costs setup, then swapping the drivers of edges above 240 ps to a faster flavour (`flow/vt_swap.tcl`), then the final stage and GDS again, in `build/rtt_tile-eco/`; `ECO_MODE=swap_route`, `swap_buffer` and `swap_reroute` also add hold buffers and route them, and no release uses them (section Releases) |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF under both corner names and one SDC for each mode and corner in `build/handoff/`, from the flow's final database (`make handoff-eco`: from the ECO's); set `HANDOFF_RUN` to the run's name, which every view carries (`doc/integration.rst`) |
| `make views` | copies the LEF, the two Liberty files and the four SDCs from `build/handoff/` to `views/`, which is committed |
| `make ports` | `doc/ports.rst`, every port with its edge, layer, position, clock and budget, from the ECO's final database |
| `make port-table-record RUN=rtt_tile-N` | the register file port table at SS and FF, copied to `runs/rtt_tile-N/` |
| `make checks` | the project's own checks: scan shift simulation, four-state reset simulation, outline and Vt mix, port-register clock latency, register file port table and the hold margin (`doc/checks.rst`) |
| `make check-hold` | every endpoint under the specification's 15 ps hold margin, in func and shift at SS and FF, one session each, into `build/checks/hold_MODE_CORNER.tsv`; fails on any; one of the checks that `make checks` runs (`doc/checks.rst`) |
| `make signoff` | the tile from its sources through the ECO to GDS, the hand-off views, then the whole `signoff run` on the ECO's results (`-D flow_work=build/rtt_tile-eco`, `SIGNOFF_RUN_JOBS` jobs, 12 unless set) and `make checks` on them side by side, the checks into `build/checks-signoff/`; give `HANDOFF_RUN=rtt_tile-N` so that the views name the run (`doc/release.rst`) |
| `make picture` | a 720-pixel picture of a saved database |

Make `build/` a link to a folder outside the checkout if you want results to
survive a new checkout.

`signoff` judges everything that it measures. The project's own scripts
cover only what it does not measure: the scan chains, unknown control
outputs after each reset, the outline and Vt mix, the port registers against
the specification's 30 ps (sign-off's bar for ASAP7 is 5% of the period), and
the register file port table.
