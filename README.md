# Caura-RTT

Caura-RTT is the ray traversal tile of a GPU shader cluster. It takes up to
`RAYS` rays from the dispatch block, walks each one through a six-wide
quantized BVH whose nodes it caches from the cluster L1, and hands every leaf
it reaches to the cluster's intersection unit. It is built as one flat ASAP7
hard macro, `rtt_tile`, clocked at 1.067 GHz (937.5 ps), with ten SRAM macros
and a 32-bit APB port on its own clock.

![Placed tile](runs/layout.png)

The picture is the placed database of run place-3 (see `runs/`).

**Status: not signed off.** The RTL passes its testbench against the reference
model and the flow reaches global and detailed placement, but placed timing
misses the clock by far, and no routed database exists yet. RTL freeze has
not been declared. Open items stand in `signoff/pending`.

## Targets and measured results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Hit visit latency, selection to next eligibility | at most 18 cycles | 18 | `test=latency`, run bench-1 (commit b2be6d6) |
| Peak node visits per 1,000 cycles, warm cache | at least 499 | 499 | `test=peak`, run bench-1 |
| Results against the reference model | bit for bit | all 10 runs pass | run bench-1 |
| Line and branch coverage | 90% | 99.8% of lines, 99.6% of branches | run signoff-final (commit 72bff0a) |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 28 of 30 / 18 of 20 | run signoff-final (commit 72bff0a) |
| Placed standard cells | about 52,000 (estimate) | 105,637 at `RAYS` = 16, the smallest size | run place-3 |
| Core clock, setup at SS | 937.5 ps | WNS -343.5 ps, TNS -205.0 ns (not met) | run place-3, placed, ideal clocks |
| Outline | aspect 1.5, long edge south, 50% starting utilization | core 246.24 x 164.16 um at 50% | run place-1 |
| SLVT share | at most 25% of cells | 10.3% | run place-3, placed |
| Static IR drop | at most 3% per rail | not measured yet | |
| Scan | chains of at most 1,000 flops | 16 chains, 79 to 829 flops | run place-1 |
| Pins on their edges, south order | as the specification | met | `flow/check_floorplan.py` on place-3 |
| Clock tree, routing, IR drop, DRC, LVS | sign-off | not run | |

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
- Verilator 5 for the benches, Python 3.11 for the model, and `rumur` (Debian)
  for `make model`.

## Commands

The test command, which `.ci/run` calls, is:

    make -j 2 ci

It runs the model self-test, the unit benches and `signoff run --only
lock,design,bench,coverage,mutants` (four threads) beside the flow through
global and detailed placement (eight threads), then `signoff run --early` on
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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages, each restarting from the saved database of the stage before; a stage reruns when its inputs' content changes |

Make `build/` a link to a folder outside the checkout if you want results to
survive a new checkout.
