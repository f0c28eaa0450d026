# Caura-RTT

Caura-RTT is the ray traversal tile of a GPU shader cluster. It takes up to
`RAYS` rays from the dispatch block, walks each one through a six-wide
quantized BVH whose nodes it caches from the cluster L1, and hands every leaf
it reaches to the cluster's intersection unit. It is built as one flat ASAP7
hard macro, `rtt_tile`, clocked at 1.067 GHz (937.5 ps), with ten SRAM macros
and a 32-bit APB port on its own clock.

![Placed tile](runs/layout.png)

The picture is the placed database of run rtt_tile-2 (see `runs/`), drawn by
`make picture`. Macros: the ray SRAM in the south-west corner, the four node
data SRAMs in the south-east, the tag SRAM above them and the four stack
SRAMs along the north edge.

**Status: not signed off.** No whole sign-off run has reached its verdict
yet. The RTL passes its testbench against the reference model with the mutant
and coverage bars met. Run rtt_tile-4, the first `make signoff` from a clean
checkout to get past the clock tree (commit 2fb4f6d, fast-forwarded to
3d9aec8 before routing), has global routing with no overflow and timing
within 2 ps of the period at SS; its detailed routing finished with no
violations, and the final stage was running when this state landed, so there
is no GDS, DRC, LVS, IR-drop or extracted timing result yet, and the ECO,
sign-off and project checks after it have not run. Run
rtt_tile-3, the first attempt, stopped in the tree stage. Every open item
stands in `signoff/pending`.

**RTL freeze.** The RTL is frozen at commit d0db54e, the RTL of run
rtt_tile-2. The outline is frozen with it: core 245.43 x 163.62 um, die
251.91 x 167.94 um (aspect 1.5, long edge south, 50% starting utilization),
as the specification derives under Floorplan. From here on an RTL change
needs a reason from a report, a review or a failing test.

## Targets and measured results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Hit visit latency, selection to next eligibility | at most 18 cycles | 18 | `test=latency`, signoff bench on d0db54e |
| Peak node visits per 1,000 cycles, warm cache | at least 499 | 499 | `test=peak`, same run |
| Results against the reference model | bit for bit | all 10 runs pass | run mutants-1 (commit 7e4b5b7, RTL of d0db54e) |
| Line and branch coverage | 90% | 99.84% of lines, 99.37% of branches | run mutants-1 |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 26 of 30 / 18 of 20 | run mutants-1 |
| Placed standard cells | about 52,000 (estimate) | 88,445 at `RAYS` = 16, the smallest size (rtt_tile-2); 108,510 after the tree, hold repair and global routing (rtt_tile-4) | runs rtt_tile-2, rtt_tile-4 |
| Core clock, setup at SS | 937.5 ps | -1.79 ps (TNS -5.2 ps) after global routing, estimated parasitics; not met, not yet extracted | run rtt_tile-4, commit 3d9aec8 |
| Hold at SS and FF | 8 ps uncertainty | +16.84 ps at SS, +9.17 ps at FF after global routing, estimated parasitics; not yet extracted | run rtt_tile-4 |
| Port registers near the mean clock arrival | within 30 ps | 422.3 to 526.9 ps at SS, mean 469.2 ps, after global routing (placement estimates); not met before the ECO's balance | `checks/clock_latency.tcl`, run rtt_tile-4 |
| Register file ports, worst slack at SS and FF | table | every port positive (11.3 ps least, intake setup at SS) | `make port-table`, run rtt_tile-2 after global routing |
| Outline | aspect 1.5, long edge south, 50% starting utilization | core 245.43 x 163.62 um, die 251.91 x 167.94 um | run rtt_tile-2 |
| SLVT share | at most 25% of cells | 9.9% | run rtt_tile-4 after global routing |
| Routing layers | signals M2 to M7 | global and detailed route on M2 to M7: no overflow, router finished with 0 violations (not yet checked by sign-off) | run rtt_tile-4 |
| Static IR drop | at most 3% per rail | not measured yet | |
| Scan | chains of at most 1,000 flops | 16 chains, 79 to 842 flops | rtt_tile-4 floorplan log; `flow/check_floorplan.py` on rtt_tile-2 |
| Scan shift through every chain | every chain passes | passed, 16 chains, longest 842 shifts | `make check-scan` on rtt_tile-2's placed database |
| No unknown control output after each reset | four-state simulation | passed for both resets, core alone and APB alone | `make check-reset` on rtt_tile-2's synthesized netlist |
| DRC, LVS, antennas, power | sign-off | not run: no GDS yet | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, macros, clock gates and synchronizers behind wrappers |
| `tb/` | the tile testbench, its port models, macro and clock-gate models, unit benches in `tb/unit/` |
| `model/` | the bit-exact reference model, the case generator and the Murphi models of the node cache |
| `tests/cases/` | test data written by `model/gen_cases.py` and `tb/unit/box_lanes_cases.py` |
| `flow/` | constraints, ORFS settings and the floorplan, power grid, scan and clock-tree scripts |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, node cache model checking, integration notes |
| `runs/` | the table of runs, their records and the layout picture |

## Tools

The project needs these installed tools and builds from its own checkout:

- `signoff`, the machine's sign-off command. It is the project's sign-off, and
  only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD and
  Yosys with `read_slang`.
- Verilator 5 for the benches and the scan shift check, Icarus Verilog for
  the reset check, Python 3.11 for the model, `rumur` (Debian) for `make
  model`, and ImageMagick's `convert` for `make picture`.

## Commands

The test command, which `.ci/run` calls, is:

    make -j 2 ci

It runs the model self-test, the unit benches and `signoff run --only
lock,design,bench,coverage,mutants` (four threads) beside the flow through
global and detailed placement (twelve threads), then `signoff run --early` on
the placed database and `flow/check_floorplan.py`. Each half takes about 25
to 30 minutes on this machine, so the whole command takes about half an
hour, over the 20-minute aim.

Other targets:

| Target | Does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model (byte-identical on a rerun) |
| `make model-test` | the reference model's self-test |
| `make model` | the two Murphi models of the node cache (outside CI) |
| `make unit` | the unit benches |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages, each restarting from the saved database of the stage before; a stage reruns when the content of its inputs changes |
| `make eco` | the routed-database ECO (`flow/eco.tcl`) on the extracted parasitics of both corners: port-register clock balance and hold repair toward the 15 ps margin by threshold-voltage swaps only, which keep every wire (`flow/vt_swap.tcl`), then the final stage and GDS again, in `build/rtt_tile-eco/`; `ECO_MODE=route` instead adds buffers and routes them incrementally (slow on this tile) |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in `build/handoff/`, from the flow's final database (`make handoff-eco`: from the ECO's) |
| `make checks` | the project's own checks: scan shift simulation, four-state reset simulation, outline and Vt mix, register file port table (`doc/checks.rst`) |
| `make signoff` | the tile from its sources through the ECO to GDS, the hand-off views, the whole `signoff run` on the ECO's results (`-D flow_work=build/rtt_tile-eco`), then `make checks` on them |
| `make picture` | a 720-pixel picture of a saved database |

Make `build/` a link to a folder outside the checkout if you want results to
survive a new checkout.

`signoff` judges everything that it measures, port-register skew included.
The project's own scripts cover only what it does not measure: the scan
chains, unknown control outputs after each reset, the outline and Vt mix,
and the register file port table.
