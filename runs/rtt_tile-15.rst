Run rtt_tile-15: the flow from the mended RTL
==============================================

This run lays out the main branch after release 1.1 from its RTL: the four
port mends (outstanding-leaf limit, retire in turn, handshake outputs gated
by the synchronized resets, constant slot and tag bits), ``scan_en`` bounded
as an asynchronous input, and the global and detailed route as two stages.
It ran with the flow's twelve threads in an empty build folder, a link to a
folder outside the checkout, on a machine of 15 cores at 2.0 GHz.

The first attempt, at commit b1b827b, stopped in the placement stage:

::

    place check: timing: Warning: There are 12981 unconstrained endpoints.
    [ERROR FLW-0040] 12982 placement check faults

Every endpoint was an ``SE`` pin. The constraints had taken ``scan_en`` out
of the scan ports' budgets and bounded it only by a maximum delay from the
pin, and OpenROAD starts no timed path at an input without an input delay.
Commit 5d82094 gives ``scan_en`` its budget again (375 ps in the flow's
mode, 2 ns in ``shift``) with a maximum delay of the budget plus 937.5 ps
from the pin, so that the delay inside the tile is bounded at one core
period. The placement gate passed on the global placement of the first
attempt with those constraints, and the run started again from synthesis at
that commit.

That second attempt was stopped in the tree stage, because CI at commit
5d82094 failed sign-off's ``sdc`` check in its ``--early`` run::

    FAIL  sdc          22 of 23 items passed, 226 s
            fail limits/shift: set_max_delay: 2.9375 (at most 0.9375)

The limits allow no maximum delay above one core period. Besides
``scan_en``'s budget plus one period, the shift constraints had needed one
for the reset pins: with the handshake outputs gated by the synchronizers'
output, which ``test_mode`` switches to the pin, each reset pin reached its
outputs combinationally, and the 2 ns output budget alone exceeded the
937.5 ps bound. Commit 66cc8de gates the outputs with the synchronizer
flops instead, which the bypass does not reach, so no path runs from a
reset pin to an output in either mode, and gives ``scan_en`` no budget
again, with an input delay of 0 in the flow's mode only. The third attempt
started from synthesis at commit 66cc8de.

Port-register balance on release 1.0's layout
---------------------------------------------

Beside the run, release 1.0's routed database went through ``make
base-final`` and ``make eco`` (swap mode) at commit 77d886e, whose
``make check-latency`` measures against the register that the budgets
count from, with the ECO's balance centred on that register (commit
6502514). The ECO's lines::

    eco balance: 822 port registers, arrival 426.0 to 497.7 ps, mean 464.5 ps, reference u_traverse_ctrl.g_slot[1].trail_q[26]$_DFF_P_/CLK at 472.7 ps; 1 clock buffers swapped faster, 21 slower, 0 undone for setup; now 441.4 to 494.5 ps, mean 468.2 ps, reference 472.7 ps
    eco hold: 318 cells swapped to a slower flavour, 79 of them launching and 83 capturing registers (738 tries undone); 571 endpoints still below the 15.0 ps margin, 0 below 0; worst hold 0.9 ps

and the check on its final database::

    latency: core_clk at SS: 822 port registers, early -29.6 to +19.8 ps, late -29.8 to +23.3 ps from the reference
    latency: PASS at SS
    latency: core_clk at FF: 822 port registers, early -19.5 to +10.3 ps, late -23.1 to +12.4 ps from the reference
    latency: PASS at FF

The same check on the final stage's database before the ECO had found 49
of the 822 registers outside 30 ps at SS (early -40.8 to +25.8 ps, late
-46.5 to +25.2 ps). The window is met with 0.2 ps to spare at SS, so the
next layout may miss it.

Stages to global routing
------------------------

The third attempt ran ``make grt`` at commit 66cc8de from 20:17 to 21:45
UTC:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 505 s
     -
   * - Floorplan
     - 121 s
     -
   * - Placement
     - 836 s
     - the placement gate passed
   * - Clock tree
     - 1,523 s
     - setup repair to +0.06 ps (294 buffers); hold repair found 9,354
       endpoints under the 15 ps margin (worst -113.7 ps, at the stack and
       node SRAMs' write inputs) and inserted 5,339 hold buffers (+5.2% of
       cell area) before it stopped at -16.4 ps (``RSZ-0064``)
   * - Global routing with its repair
     - 2,311 s
     - no overflow (M2 44.4%, M3 36.2%, M4 28.6% used); setup repaired
       from -20.6 ps on 831 endpoints to +0.02 ps (550 buffers), hold from
       807 endpoints to 15.0 ps (51 buffers)

The tree stage's balance line::

    cts balance: 823 port registers, arrival 450.5 to 545.4 ps, mean 496.0 ps; 0 delay buffers removed, 11 clock buffers sized up, 9 clock gates and 1 leaf buffers raised, 35 delay buffers added and 15 of them taken out again; now 466.7 to 521.5 ps, mean 499.7 ps

The 823 port registers are release 1.0's 822 and the core reset
synchronizer's second flop, which now gates the handshake outputs.

The tree stage's hold repair inserted far more buffers than in run
rtt_tile-10, where the same stage inserted 65 and left hold at -18.0 ps for
global routing, whose repair then inserted 675 (``rtt_tile-11.rst``). Here
global routing needed 51. The cause was not read: the RTL and the flow's
constraints for ``scan_en`` changed, and this log does not say why the
earlier repair stopped after 65 buffers.

``make base-pack BASE_PACK=rtt_tile-15-grt BASE_PACK_STAGE=grt`` then wrote
``base/rtt_tile-15-grt/`` (11.6 MB), and the detailed route started at
21:46 with fourteen threads (``make route NUM_CORES=14``), the most that
the machine's 15 cores and 47 GB allow beside nothing else.

The base was checked beside the detailed route: ``make base-grt
BASE=rtt_tile-15-grt`` into another build folder synthesized the RTL of
the same commit again, found the same netlist and unpacked the database to
the same SHA-256::

    base: synthesized netlist d031c75ef031079e019153635349dda18eac5e1841e10aa3652c693970b0ff9e without attributes, as base/rtt_tile-15-grt/SHA256SUMS lists
    5_1_grt.odb: OK
    5_1_grt.sdc: OK

Detailed route
--------------

The detailed route's first pass took 40 min 25 s with fourteen threads
(peak 35.4 GB) and left about as many violations as release 1.0's::

    [INFO DRT-0199]   Number of violations = 27152.
    [INFO DRT-0267] cpu time = 07:26:00, elapsed time = 00:40:25, memory = 32294.04 (MB), peak = 35436.97 (MB)

The later passes left 3,628, 2,478, 62, 10 and 10 violations (release
1.0's route: 3,669, 2,501, 75, 7 and 7):

.. list-table::
   :header-rows: 1

   * - Pass
     - Ended (UTC)
     - Violations
   * - 0
     - 22:27
     - 27,152
   * - 1
     - 23:29
     - 3,628
   * - 2
     - 00:14
     - 2,478
   * - 3
     - 00:45
     - 62
   * - 4
     - 01:06
     - 10
   * - 5
     - 01:15
     - 10

The seventh pass stood at 20% with 10 violations at 01:24, 3 h 38 min
into the route, and the route was stopped there, since the session that
ran it was ending and its result could not have been kept.

Detailed route from the globally routed base
--------------------------------------------

The next session started the detailed route again at 02:05 UTC on
2026-12-28 from ``base/rtt_tile-15-grt/``, in the same build folder and at
commit 9bc6686, whose flow is that of commit 66cc8de:
``make route BASE=rtt_tile-15-grt NUM_CORES=14``. Synthesis was kept
(inputs unchanged), and the netlist check and unpacking passed::

    base: synthesized netlist d031c75ef031079e019153635349dda18eac5e1841e10aa3652c693970b0ff9e without attributes, as base/rtt_tile-15-grt/SHA256SUMS lists
    5_1_grt.odb: OK
    5_1_grt.sdc: OK

Its first six passes left the same violation counts as the first attempt's,
and the seventh, the router's first stubborn-tiles pass, left none:

.. list-table::
   :header-rows: 1

   * - Pass
     - Time
     - Violations after it
   * - 0
     - 41 min 21 s
     - 27,152
   * - 1
     - 55 min 20 s
     - 3,628
   * - 2
     - 39 min 32 s
     - 2,478
   * - 3
     - 24 min 45 s
     - 62
   * - 4
     - 18 min 22 s
     - 10
   * - 5
     - 3 min 58 s
     - 10
   * - 6
     - 40 min 1 s
     - 0

The ten violations that passes 4 and 5 left (``5_route_drc.rpt-5.rpt`` of
the first attempt, read) were eight M3 spacing and short markers between
signal wires and the VDD or VSS rails, in the leaf hand-off's clock-gate
rows near x = 220 um and at three other places, and two end-of-line
markers on M4 at a stack register file's read data pins.

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 36:26:01, elapsed time = 03:43:26, memory = 32549.56 (MB), peak = 37716.75 (MB)
    Elapsed time: 3:51:36[h:]min:sec. CPU time: user 135235.61 sys 1335.57 (982%). Peak memory: 38621956KB.
    route: done in 13940 s

``make base-pack BASE_PACK=rtt_tile-15 BASE_PACK_STAGE=route`` then wrote
``base/rtt_tile-15/`` (21.7 MB)::

    e2441eaefc55269758dc467e4ff19e0747ad9a554aecd30e06d9c2a3e8621798  5_route.odb
    6b47153e29db5719354212a4675d521fd2c0344b1e3ca2b13333bda2a760ca7e  5_route.sdc
    8f65f2636dacdf17ee19188ffe8defaf14eae53f003c05936da48d7f4bf445c4  1_2_yosys.v
    d031c75ef031079e019153635349dda18eac5e1841e10aa3652c693970b0ff9e  1_2_yosys.v:no-attributes

Sign-off of the routed layout, as information
---------------------------------------------

``make signoff BASE=rtt_tile-15-grt HANDOFF_RUN=rtt_tile-15`` then ran in
the same build folder, without ``--record``: the final stage (539 s), the
ECO in swap mode (1,220 s with its final stage and GDS), the hand-off views,
and sign-off with ``-j 12`` beside the project's checks. It lays out no
release. The ECO's lines::

    eco balance: 823 port registers, arrival 412.8 to 487.4 ps, mean 458.5 ps, reference u_box_lanes.base_sign_m2[2]$_DFF_P_/CLK at 465.7 ps; 0 clock buffers swapped faster, 19 slower, 0 undone for setup; now 427.4 to 487.4 ps, mean 461.6 ps, reference 465.7 ps
    eco hold: 464 cells swapped to a slower flavour, 74 of them launching and 169 capturing registers (853 tries undone); 679 endpoints still below the 15.0 ps margin, 1 below 0; worst hold -0.4 ps
    eco setup: setup 3.9 ps, worst hold -0.4 ps; 4 hold swaps taken back

Sign-off ended::

    SIGNOFF FAIL rtt_tile (not signed off): 26 passed; failed: crossings, slack, rebuilt, faults, record; not applicable: frozen, antenna, levels

Its failures in full for three of them::

    FAIL  rebuilt      0 of 4 items passed, 2 s
    FAIL  crossings    6 of 8 items passed, 591 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core_reset.rst_synced (core_clk) to u_apb_slave.u_core_reset_sync.first (apb_clk). [...]
            fail synchroniser/u_apb_slave.req: u_core_reset.synced: matches no crossing that an earlier entry has not taken; [...]
    FAIL  slack        40 of 42 items passed, 888 s
            fail hold/func/FF: -0.000363 ns (at least 0), u_node_cache.u_fill_path.write_data[248]$_DFF_P_/QN to u_node_cache.u_node_ram_3.u_macro/wd_in[120]; 1 of 26838 endpoints miss, by 0.000363 ns in all
            fail hold/shift/FF: -0.000363 ns (at least 0), u_node_cache.u_fill_path.write_data[248]$_DFF_P_/QN to u_node_cache.u_node_ram_3.u_macro/wd_in[120]; 1 of 26835 endpoints miss, by 0.000363 ns in all

- ``rebuilt`` compares the committed views, which are still release 1.1's,
  and ``record`` compares ``runs/signoff.csv``, which is release 1.1's
  (timed and excepted endpoints, exceptions, and the new figure
  ``bench_retire_wait_cycles``); the release run's ``--record`` writes it.
- ``faults``: its ``port_register_root_clock`` fault needs ``make
  check-latency`` to pass without the fault, and it failed (below).
- ``crossings``: the ``[[crossing]]`` entry of the core-in-reset flag named
  the synchronizer's second flop ``u_core_reset.synced``; since the RTL
  gives that flop to the handshake gates as ``rst_synced``, synthesis names
  the flop after the port. With the entry naming ``u_core_reset.rst_synced``,
  ``signoff run --only crossings`` on the same layout passed (8 of 8 items,
  161 s), and ``signoff/rtt_tile.toml`` now names it so.
- ``slack``: one hold endpoint at FF. The launching register's flavour
  decides it: in a session of the FF corner alone, swapping
  ``write_data[248]`` from ``SDFHx1_ASAP7_75t_L`` to ``_R`` took that path
  from -0.36 to +6.23 ps, its own inputs' hold from 39.8 and 33.1 ps to
  43.6 and 31.3 ps, and at SS left every pin of it above 200 ps of setup.
  The ECO's hold repair never tried it: it took the launching register's
  output to be the second-last point of the path, where the path's points
  begin at that output, so on a path with cells it tried the first cell
  after the register (not a register, so nothing was swapped), and on a
  register-to-register link it tried the capturing register under the
  launching register's rule. ``flow/vt_swap.tcl`` now takes the last point.

The project's ``check-hold`` failed (697 endpoints under the 15 ps margin
at FF in each mode, 2 at SS), and ``check-latency`` failed at SS::

    latency: core_clk at SS: 823 port registers, early -34.6 to +22.7 ps, late -38.2 to +21.7 ps from the reference
    latency: FAIL core_clk at SS: 63 of 823 port registers more than 30 ps from the reference arrival, worst u_node_cache.u_fill_path.write_data[239]$_DFF_P_/CLK at 38.2 ps
    latency: core_clk at FF: 823 port registers, early -15.3 to +10.1 ps, late -19.5 to +9.2 ps from the reference
    latency: PASS at FF

The ten registers that it lists are write-data registers of the fill path.
The ECO's balance had swapped the leaf buffers of the early groups to the
slowest flavour in its first round and found nothing slower to swap in the
second. It now also climbs to the buffers above an early group while every
port register group below them is early, as it did for late groups. A
trial of that change alone (``make eco ECO_WORK=build/rtt_tile-eco2``, on
the same base) swapped one more buffer in a second round::

    vt swap balance round 1: 1 swaps, now 441.8 to 487.4 ps, mean 462.7 ps, reference 465.7 ps, setup 6.0 ps
    eco hold: 446 cells swapped to a slower flavour, 78 of them launching and 169 capturing registers (893 tries undone); 675 endpoints still below the 15.0 ps margin, 1 below 0; worst hold -0.4 ps

so that the earliest port register lies 23.9 ps before the reference in
the ECO's reading, which the check has not measured on that trial.

Trial of both ECO changes
-------------------------

``make eco BASE=rtt_tile-15-grt ECO_WORK=build/rtt_tile-eco3`` at commit
c777735 ran both changes on the same base (1,357 s with its final stage and
GDS)::

    vt swap balance round 1: 1 swaps, now 441.8 to 487.4 ps, mean 462.7 ps, reference 465.7 ps, setup 6.0 ps
    vt swap hold round 0: 943 paths below 15.0 ps, 859 cells swapped slower, worst hold 1.2 ps
    eco hold: 929 cells swapped to a slower flavour, 629 of them launching and 101 capturing registers (412 tries undone); 98 endpoints still below the 15.0 ps margin, 0 below 0; worst hold 5.0 ps
    eco setup: setup 6.0 ps, worst hold 5.0 ps; 0 hold swaps taken back

The project's checks on its final database::

    latency: core_clk at SS: 823 port registers, early -23.1 to +21.0 ps, late -22.4 to +23.2 ps from the reference
    latency: PASS at SS
    latency: core_clk at FF: 823 port registers, early -16.6 to +8.1 ps, late -17.5 to +11.1 ps from the reference
    latency: PASS at FF
    hold: FAIL SS func: 2 endpoints under the 15.0 ps margin, listed in build/checks-eco3/hold_func_SS.tsv
    hold: FAIL FF func: 98 endpoints under the 15.0 ps margin, listed in build/checks-eco3/hold_func_FF.tsv

Sign-off's ``slack`` check alone on that database (``signoff run --only
parasitics,slack -j 6``, own output folder)::

    PASS  parasitics   3 of 3 items passed, 461 s
    PASS  slack        42 of 42 items passed, 463 s

The trial lays out no release and ran no other check of sign-off. The
next release's ``make signoff`` from an empty build folder is the first
full run with both changes.
