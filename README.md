# Caura-RTT

Caura-RTT is the ray traversal tile of a GPU shader cluster. It takes up to
`RAYS` rays from the dispatch block, walks each one through a six-wide
quantized BVH whose nodes it caches from the cluster L1, and hands every leaf
it reaches to the cluster's intersection unit. It is built as one flat ASAP7
hard macro, `rtt_tile`, clocked at 1.067 GHz (937.5 ps), with ten SRAM macros
and a 32-bit APB port on its own clock.

![Final tile, instances and macros](runs/layout.png)

The picture is the final database of run rtt_tile-12, the layout of release
1.1 (see `runs/`), drawn by `make picture`: instances and macros, no wires. Macros:
the ray SRAM in the south-west corner, the four node data SRAMs in the
south-east, the tag SRAM above them and the four stack register files along
the north edge.

## Releases

| Release | Commit | Layout | Signed off | Open at the release |
|---|---|---|---|---|
| 1.0 | 1c4e742 | run rtt_tile-10 | yes, `SIGNOFF PASS rtt_tile: 31 passed; not applicable: frozen, antenna, levels`, every project check passed | the specification's 15 ps hold margin (635 endpoints under it at FF in func and in shift, as sign-off reads hold; run rtt_tile-11) |
| 1.1 | 58d6b28 | run rtt_tile-12: release 1.0's routed layout with a hold ECO of cell flavours | run rtt_tile-12's own sign-off: `SIGNOFF FAIL` on `rebuilt` only, since the committed views were release 1.0's; at 58d6b28: yes, `SIGNOFF PASS rtt_tile: 31 passed; not applicable: frozen, antenna, levels`, every project check passed but `check-hold` (`runs/release-1.1.rst`) | the 15 ps hold margin: 594 endpoints at FF in func and shift and 1 at SS; `make check-hold` fails (below) |

**Status: release 1.1 (commit 58d6b28) is the latest release and is signed off: `make signoff HANDOFF_RUN=rtt_tile-12` at that commit, on run rtt_tile-12's layout, ended `SIGNOFF PASS rtt_tile: 31 passed` with `rebuilt` 5 of 5, and every project check passed but `check-hold`, so the command exits 2 (`runs/release-1.1.rst`). Release 1.0 (commit 1c4e742) is signed off too.** `signoff/pending` holds two rows: `check-hold`, the specification's 15 ps hold margin (594 endpoints under it at FF in each mode and 1 at SS on run rtt_tile-12's layout), and `check-latency`, the specification's 30 ps window of the port registers around the clock arrival that the port budgets count from, which 49 of 822 `core_clk` port registers miss at SS on release 1.0's routed layout before its ECO (section Targets); the ECO, now centred on that register, brought all of them inside it at SS and FF on that layout (`runs/rtt_tile-15.rst`).

**The main branch after release 1.1 has no signed-off layout yet.** It mends four defects that legal traffic shows at the ports of release 1.1, and times and measures three things as the specification states them:

- A slot whose outstanding-leaf count is above 249 is not selected until results bring it down, so the 8-bit count never wraps (it wrapped after 255 leaves of one ray).
- Slots in RETIRE are read in turn, so a ray's ID is on `ray_done` at most 6 x `RAYS` + 1 cycles after its last result (a low slot could hold back a high one without bound).
- The handshake outputs of each domain are gated by its reset synchronizer's flops, so none stands at 1 at the first clock edge of a reset.
- `leaf_out_slot` and `node_req_tag` bits [7:SLOT_BITS] are constant 0 (they came from flip-flops without reset).
- `scan_en` is bounded at one core period from its pin in `shift` and in the flow's mode, as the asynchronous input it is (no sign-off mode timed it).
- `make check-latency` measures every port register, early and late, against the register that the port budgets count from, at SS and FF.
- The hand-off constraints are written for each mode and corner (`rtt_tile_MODE_slow.sdc`, `rtt_tile_MODE_fast.sdc`), each resolved at its own corner.

The testbench has a run for each of the first two defects (`leaf_count`, `retire_order`) and checks the last two in every run; each of these fails on release 1.1's RTL (`doc/specification.rst`, Bench runs). Because the RTL changed, release 1.0's routed database no longer matches the netlist, so the ECO now starts by default from run rtt_tile-15's routed database, `base/rtt_tile-15/` (`flow/base.mk`), and `make signoff` at the main branch lays out from it; `BASE=flow` runs every stage from the RTL, which with the four-hour detailed route of this machine kind takes longer than a working session. The flow's global and detailed routing are separate stages (`grt`, `route`) so that a base folder can hold the globally routed database too.

Run rtt_tile-15 (`runs/rtt_tile-15.rst`) laid out the main branch's RTL at commit 66cc8de: global routing in 1 h 28 min (no overflow; `base/rtt_tile-15-grt/`), then the detailed route from that base in 3 h 52 min with fourteen threads, which left no violations. Its routed database is `base/rtt_tile-15/`, from which the next release's ECO starts. `make signoff BASE=rtt_tile-15-grt` then ran on that layout in the same build folder, as information (no release, no `--record`). Among the checks that it failed:

- `slack`: failed on one hold endpoint at FF, in func and shift, by 0.36 ps (`u_node_cache.u_fill_path.write_data[248]` to the node SRAM's `wd_in[120]`); setup passed.
- `crossings`: failed, since its `[[crossing]]` entry still named the core reset synchronizer's second flop by its old name; with the name that synthesis now gives it (`u_core_reset.rst_synced`), the check passed on the same layout when run alone.
- `rebuilt`: failed, as expected, since `views/` still holds release 1.1's views.

The project's checks: `check-latency` failed at SS, where 63 of 823 `core_clk` port registers arrive up to 38.2 ps before the register that the budgets count from (the ten that the check lists are all write-data registers of the node cache's fill path; FF passed, 19.5 ps at most), and `check-hold` failed with 697 endpoints under the 15 ps margin at FF in each mode and 2 at SS; `signoff/pending` lists both. Both misses are at the fill path's write-data registers. Two changes to the ECO (`flow/vt_swap.tcl`) followed:

- The balance swapped the leaf clock buffers of the early groups to the slowest flavour in its first round and then had nothing slower to swap. It now also slows the buffers above an early group while every port register group below them is early, as it already sped up those above a late one. On the same base (`ECO_WORK=build/rtt_tile-eco2`), `make check-latency` then passed at SS (early -23.1 to +21.0 ps, late -22.3 to +23.2 ps) and FF.
- The hold repair never tried a launching register: it took the second-last point of a path for the register's output, where the path's points begin at that output. With the last point, the ECO's own reading on the same base (`build/rtt_tile-eco3`) went from 679 endpoints under the 15 ps margin and 1 under 0 (worst -0.4 ps) to 98 and none (worst +5.0 ps), at a setup of +6.0 ps. On that database sign-off's `slack` check, run alone, passed (42 of 42 items), `make check-latency` passed at SS and FF, and `make check-hold` read 98 endpoints under the margin at FF in each mode and 2 at SS.

The full run (`make signoff`, 26 passed; failed: crossings, slack, rebuilt, faults, record) was on the ECO before both changes; `faults` failed because its latency fault needs `check-latency` to pass without the fault, and `record` because `runs/signoff.csv` is still release 1.1's. No full sign-off run has yet had both changes; the next release's run will be the first. `views/` holds release 1.1's LEF and Liberty views; its constraints are at commit 58d6b28, and the new per-corner ones come with the next release.

How to build either release, from an empty build folder:

- Release 1.1: check out commit 58d6b28 and run `make signoff
  HANDOFF_RUN=rtt_tile-12`. It synthesizes the RTL, checks that the netlist
  is the one that release 1.0's routed database was laid out from, unpacks
  that database (`base/release-1.0/`, a generated file), and runs the ECO,
  the final stage, the hand-off views, the sign-off command and the
  project's checks. Run rtt_tile-12 (`runs/rtt_tile-12.rst`) made the
  layout, with `SIGNOFF_RECORD=1`, which also wrote `runs/signoff.csv`.
- Release 1.0: check out commit 1c4e742 and run `make signoff
  HANDOFF_RUN=rtt_tile-10`; its README, release notes and records describe
  that release. That runs every stage of the flow, detailed routing
  included, which took 4 h 18 min on the machine below.
- The main branch: `make signoff` synthesizes the RTL, checks the netlist
  against `base/rtt_tile-15/`, unpacks that routed database and runs the
  ECO, the final stage, the views, sign-off and the project's checks; with
  the ECO of commit c777735 or later it has not been run. `make signoff
  BASE=flow` runs every stage from the RTL instead (run rtt_tile-15 ran
  them at commit 66cc8de, the detailed route from its globally routed base).

Release 1.1 keeps release 1.0's RTL, outline, floorplan, pins and grid. What
changed (`doc/release.rst`, section Release 1.1):

- Hold: the ECO (`flow/eco.tcl`, `ECO_MODE=swap`) swaps threshold-voltage
  flavours for hold on release 1.0's routed layout and keeps every wire; it
  may now also slow a capturing register. `ECO_MODE=swap_route`, which then
  buffers what the swaps leave and routes those nets again, placed and
  routed 1,406 buffers globally, but its detailed route took 45 min a pass
  on this tile and was stopped, so the release does not use it
  (`runs/rtt_tile-12.rst`).
- Readings: the ECO, `make check-hold` and the other timing checks read the
  parasitics before the constraints, as sign-off does, and the checks load
  one corner a session; the ECO's two-corner session reads hold within
  0.56 ps of them and the hand-off SPEF within 0.0 ps of sign-off's
  extraction (run rtt_tile-12), so that they agree with sign-off (`runs/rtt_tile-11.rst` found
  why release 1.0's readings did not). `make checks`, and so `make signoff`,
  now includes `check-hold`, which fails under the specification's 15 ps.
- The hand-off views read the SPEF before the constraints, and each corner's
  timing view is written in a session of its own, as before.
- After the release, `ECO_MODE=swap_buffer` (not the default) routes the
  buffers with every other wire held; its one layout, run rtt_tile-13,
  failed sign-off's `drc` and `routing`, and run rtt_tile-14, which added a
  clean-up route, did not end (below, Hold margin).

The release run on a machine of 15 cores at 2.0 GHz (run rtt_tile-12):

| Stage | Time |
|---|---|
| Synthesis (`synth`) | 417 s |
| Netlist check, unpacking and final stage of the base (`base-final`) | 577 s |
| ECO, final stage and GDS (`eco`) | 1,130 s |
| Hand-off views | 256 s |
| Sign-off and the project's checks, side by side | 61 min 10 s (`-j 12`; the checks ended first) |
| Whole `make signoff` | 6,061 s (1 h 41 min) |

Release 1.0's `make signoff` from an empty build folder (commit 59882b2)
took 7 h 2 min on a machine of the same kind, 3 h 50 min of it in detailed
routing; release 1.1 reuses that routing.

**Hold margin, not met.** Sign-off judges hold against 0 and passes it;
the specification also keeps 15 ps of hold slack on every endpoint, for the
4 to 6 ps that flat timing at the chip reads worse. Release 1.1's layout has
594 endpoints under it at FF in each mode and 1 at SS, as `make check-hold`
reads them (one corner a session, the hand-off SPEF, which reads as
sign-off's extraction to 0.0 ps). They are listed with slack and cause in
`runs/rtt_tile-12/hold_MODE_CORNER.tsv`:

| Cause | At FF (func and shift) | Worst (ps) |
|---|---|---|
| register data path | 68 | +0.90 (`u_box_lanes.types_m2[23]` to `u_box_lanes.types_mode[23]/D`) |
| scan link through cells | 327 | +1.59 |
| SRAM input | 75 | +5.26 |
| input port | 15 | +9.25 |
| scan link, flop to flop | 109 | +10.14 |
| at SS: `scan_in[14]` to `u_ray_state_file.g_slot[11].node_field[6]/SI` | 1 | +12.21 |

Three recorded attempts (`runs/rtt_tile-12.rst`, section The hold margin)
could not bring them to 15 ps: hold in the flow's stages (run rtt_tile-11,
laid out to global routing only, since a full layout needs the 4 h detailed
route), threshold-voltage swaps on the routed layout (this release: 635 to
594 endpoints; the cells on the worst paths are already the slowest flavour,
and a flop-to-flop link has no cell to slow), and hold buffers with an
incremental route (1,406 buffers placed and routed globally to 16 ps, but
each detailed-route pass took 45 minutes on this tile, and it was stopped).
`make check-hold` is one of the checks that `make signoff` runs, and it
fails on these endpoints.

A fourth attempt after the release, run rtt_tile-13 (`runs/rtt_tile-13.rst`),
routed the same 1,406 buffers with every other wire held: the ECO's nets,
and the nets whose M1 or M2 shapes lay over a new cell, were routed in a
scratch database in which every other net is special, then copied back
(`ECO_MODE=swap_buffer`, `flow/eco_route.py`). The route took 43 min and
ended clean in the router's reading, and the endpoints under the margin at
FF fell from 594 to 34 in each mode (worst +10.90 ps), none at SS, with setup
+4.25 ps at SS (sign-off). But sign-off failed the layout on `drc` and `routing`: the
router does not check corner-to-corner, end-of-line and some spacing rules
between its new wires and the special wires that stand for the held ones
(1,113 violations of the LEF's rules in sign-off's `routing` check, 336
judged markers of the kit's deck in the 89 of 442 windows that `drc` read), so that layout is not released and the mode is not the default.
On all 34 endpoints the capturing clock arrives 0.4 to 5.6 ps later than in
release 1.1 (read on trial D of the run record, whose list equals the
run's), and 212 of the nets routed again were clock leaf nets.

A fifth attempt, run rtt_tile-14 (`runs/rtt_tile-14.rst`, commit b75ac80),
held the clock nets in that route (clean in 41 min) and followed the copy
with a detailed route of the whole database, every net regular again
(`flow/eco_cleanup.tcl`). It did not end: 16 minutes into that route the
kernel's memory limit ended the router, because an experiment of the same
session ran beside it. The experiments measured the cause of run
rtt_tile-13's failure: the router's checker (`drt::check_drc`, which
sign-off's `routing` check runs) finds no corner-spacing marker between a
new wire and a held one while the held nets are special, and 152 in a
quarter of the die once the same wires are all regular. They also showed
that the clean-up route would not have cured it: its first passes take the
existing wires as fixed and reported 2 corner-spacing violations on run
rtt_tile-13's copied database, where the checker finds 1,040. Routing the
ECO's nets in the whole database instead (experiment F) took 40 to 45
minutes a pass and stopped in its third pass on three pins without an
access point (DRT-1231), so no layout of it exists. `ECO_MODE` stays
`swap`, and release 1.1's 594 endpoints above remain the released figures.

A sixth attempt, after run rtt_tile-14 (`runs/eco-reroute-1.rst`), ran that
route again on run rtt_tile-14's ECO placement (experiment G) and found why
it converged so slowly: after its second pass, 1,557 of its 2,103
violations lay on clock nets whose wires it had kept, where the clock
tree's non-default rule (double spacing) met the rails and neighbouring
wires. Those are release 1.0's wires, which sign-off's `routing` check,
reading the LEF's rules, passes; the router could neither move nor stop
counting them. With the non-default rules taken off first
(`flow/eco_reroute.tcl`, experiment G2), the first pass took 21 minutes
instead of 52 and the second left 490 violations instead of 2,103. G2's
third pass then stopped on DRT-1231 (a pin without an access point inside
the router's window, on a scan link that the ECO had not touched), and the
retry in the same session stalled at 188 violations; a new session of the
router (experiment G3) then took them to none in its first pass. On that
layout, which sign-off's `routing`, `drc` and `slack` checks passed (run
alone, `SIGNOFF PARTIAL`), `make check-hold` read 110 endpoints under 15 ps at FF in each mode
(worst +11.47 ps; none at SS), against release 1.1's 594: the buffers were
sized to 16 ps on the old wires, before the nets around them were routed
anew (the slack lost by each endpoint was not read). A second swap pass on the rerouted layout left 75 (worst
+11.5 ps) at a setup of +2.1 ps in the ECO's reading. `ECO_MODE=swap_reroute`
(`flow/eco.mk`) now runs the whole-database route, retries a DRT-1231 stop
in a new session with the pin's net routed from the start, follows the
route with a new session that must end clean, and then runs the second swap
pass; no `make signoff` has run with it, and `ECO_MODE` stays `swap`.

**RTL freeze.** The RTL is frozen at commit d0db54e, the RTL of run
rtt_tile-2. The outline is frozen with it: core 245.43 x 163.62 um, die
251.91 x 167.94 um (aspect 1.5, long edge south, 50% starting utilization),
as the specification derives under Floorplan. From here on an RTL change
needs a reason from a report, a review or a failing test. One such change
was made: every SRAM clock pin is gated by its macro's enables (commit
cb90146, merged in 439d481), for the static IR drop that run rtt_tile-7
reported and the requirements' clock gating.

## Targets and measured results

Every measured figure below comes from run rtt_tile-12, the layout of
release 1.1: the sign-off command's report and the project's checks of that
`make signoff`. Release 1.0's figures (run rtt_tile-10) are in its README at
commit 1c4e742; release 1.1 moved only setup and hold slack by a fraction of
a picosecond, the register file port table, the hold-margin count and the
Liberty views.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Hit visit latency, selection to next eligibility | at most 18 cycles | 18 | `test=latency`, sign-off bench, run rtt_tile-12 |
| Peak node visits per 1,000 cycles, warm cache | at least 499 | 499 | `test=peak`, same run |
| Results against the reference model | bit for bit | all ten bench runs pass | sign-off bench, run rtt_tile-12 |
| Line and branch coverage | 90% | 99.84% of lines, 99.37% of branches | sign-off, run rtt_tile-12 |
| Mutants caught (all / control) | 85% / 70% | 26 of 30 (86.7%) / 20 of 20 | sign-off, run rtt_tile-12 |
| Placed standard cells | about 52,000 (estimate); 178,000 planned | 89,355 after synthesis at `RAYS` = 16, the smallest size; 109,188 placed after the tree, hold repair and routing | sign-off, run rtt_tile-12 |
| Core clock, setup at SS | 937.5 ps | +3.8 ps (func, SS); +140.8 ps at TT, +197.3 ps at FF | sign-off, run rtt_tile-12 |
| Hold at SS and FF | 8 ps uncertainty | +12.2 ps at SS, +0.9 ps at FF, in func and in shift | sign-off, run rtt_tile-12 |
| Hold margin after the ECO | 15 ps (specification) | not met: 594 endpoints under 15 ps at FF in func and in shift, 1 at SS, listed by cause (section Releases) | `make check-hold`, run rtt_tile-12 (`runs/rtt_tile-12/`) |
| Port registers near the mean clock arrival | within 30 ps at every corner, of the register that the budgets count from | not met: 49 of 822 `core_clk` port registers outside it at SS (early -40.8 to +25.8 ps, late -46.5 to +25.2 ps), all within 23.0 ps at FF, on release 1.0's routed layout before its ECO; release 1.1's layout not measured this way (sign-off port skew on run rtt_tile-12: 30.6 ps against its 46.9 ps bar) | `make check-latency` at commit 77d886e; sign-off, run rtt_tile-12 |
| `scan_en` to every `SE` pin, in `shift` | at most 937.5 ps (asynchronous input) | not met on release 1.0's layout: -2,752 ps at SS, -1,067 ps at FF, its net a chain of about 37 buffers built when the flow timed only its hold; not timed in release 1.1's sign-off | sign-off `slack` at commit 77d886e on release 1.0's routed layout |
| Clock slew at clock pins | at most 60 ps at TT | 36.9 ps, 0 of 12,741 pins over | sign-off, run rtt_tile-12 |
| Slew on data pins | the SDC's 250 ps | passed, worst 221.4 ps at SS | sign-off, run rtt_tile-12 |
| Register file ports, worst slack at SS and FF | table | every port positive: least setup 23.2 ps (intake write, SS), least hold 15.3 ps (result write, FF) | `make port-table`, run rtt_tile-12 (`runs/rtt_tile-12/`) |
| Outline | aspect 1.5, long edge south, 50% starting utilization, die at most 42,306 um2 | core 245.43 x 163.62 um, die 251.91 x 167.94 um = 42,305.8 um2, 50.2% starting utilization | sign-off goals and `flow/check_floorplan.py`, run rtt_tile-12 |
| SLVT share | at most 25% of cells | 10.7% (11,666 of 109,188) | `flow/check_floorplan.py`, run rtt_tile-12 |
| Routing layers | signals M2 to M7 | M2 to M7, 595,545 um; sign-off routing passed | sign-off, run rtt_tile-12 |
| Static IR drop | at most 3% per rail | 1.02% on VDD, 0.99% on VSS | sign-off, run rtt_tile-12 |
| Power | (reported) | 54.3 mW on the workload at TT (SRAM macros 26.7 mW, an estimate on their typical-only views) | sign-off, run rtt_tile-12 |
| Scan | chains of at most 1,000 flops | 16 chains, longest 845 flops | `make check-scan`, run rtt_tile-12 |
| Scan shift through every chain | every chain passes | passed, 16 chains, longest 845 shifts | `make check-scan`, run rtt_tile-12 |
| No unknown control output after each reset | four-state simulation | passed for both resets, core alone and APB alone | `make check-reset`, run rtt_tile-12 |
| DRC, LVS, antennas | sign-off | DRC and LVS passed (DRC: 0 judged violations); antenna not applicable (the kit has no antenna rules) | sign-off, run rtt_tile-12 |
| Netlist against the RTL | sign-off `rtl` | passed; one point rests on random runs | sign-off, run rtt_tile-12 |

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
| `base/` | release 1.0's routed database, compressed, from which `make signoff` lays out release 1.1 (generated; `base/release-1.0/README.rst` names its generator); a base folder may also hold a globally routed database (`flow/base.mk`) |

## Tools

The project needs these installed tools and builds from its own checkout:

- `signoff`, the machine's sign-off command. It is the project's sign-off, and
  only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD and
  Yosys with `read_slang`.
- Verilator 5 for the benches and the scan shift check, Icarus Verilog for
  the reset check, Python 3.11 for the model, `rumur` (Debian) for `make
  model`, and ImageMagick's `convert` for `make picture`.
- `xz` and `perl`, with which `make signoff` unpacks release 1.0's routed
  database and compares the synthesized netlist with it (`flow/base.mk`).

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
| `make eco` | the routed-database ECO (`flow/eco.tcl`) on the extracted parasitics of both corners, read before the constraints: port-register clock balance and hold repair toward the 15 ps margin by threshold-voltage swaps only, which keep every wire, taking back any swap that costs setup, then swapping the drivers of edges above 240 ps to a faster flavour (`flow/vt_swap.tcl`), then the final stage and GDS again, in `build/rtt_tile-eco/`; `ECO_MODE=route` instead adds buffers and routes them incrementally (slow on this tile) |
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
