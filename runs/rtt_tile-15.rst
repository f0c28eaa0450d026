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
ran it was ending and its result could not have been kept. No routed
database, final stage, ECO or sign-off of this layout exists, and nothing
of the mended RTL's layout has been judged by sign-off. To the end of its
sixth pass this route took 3 h 29 min with fourteen threads, against
1 h 43 min (run rtt_tile-10) and 4 h 18 min (run rtt_tile-11) for release
1.0's whole route with twelve, so the next run starts the detailed route
from ``base/rtt_tile-15-grt/`` at the beginning of a session.
