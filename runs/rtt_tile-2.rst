Run rtt_tile-2: the reworked RTL through placement, clock tree and global routing
=================================================================================

This run built the RTL of commit d0db54e (the box-test lanes of
``lanes-1.rst``, the control paths of ``ctrl-synth.rst`` and the testbench
work of ``mutants-1.rst``) with ``make place`` and then ``make final`` on the
flow of commit a66e7a2, eight threads, seed 42, from an empty build folder.
The tree stage used the SRAM clock buffers and the port register balance
that run rtt_tile-1 called for. It is the run at which the RTL and the
outline are frozen.

Placement
---------

Synthesis gave 88,871 cells (signoff ``size`` passes). With ABC's buffers
removed at the floorplan in place of a repair there, the floorplan stage took
105 s against 653 s in rtt_tile-1. ``flow/timing_summary.tcl`` on
``3_place.odb``::

    worst slack max -26.77
    tns max -239.11
    worst slack min -1.61
    summary: 88445 core cells, LVT 19933 (22.5%), RVT 58450 (66.1%), SLVT 10062 (11.4%)

The worst paths are eleven bits of the lanes' C9 base values
(``value_down_m2``, ``value_up_m2``), then one offset sticky bit.
``signoff run --early`` and ``flow/check_floorplan.py`` pass on this
database (16 chains, 79 to 841 flip-flops, 12,689 in all).

.. list-table::
   :header-rows: 1

   * - Figure
     - place-3 (old RTL)
     - rtt_tile-2
   * - standard cells placed
     - 105,637
     - 88,445
   * - setup WNS / TNS at SS
     - -343.5 ps / -205.0 ns
     - -26.8 ps / -0.24 ns
   * - hold WNS
     - -9.5 ps
     - -1.6 ps
   * - SLVT share
     - 10.3%
     - 11.4%
   * - core
     - 246.24 x 164.16 um
     - 245.43 x 163.62 um

Placed setup is within 3% of the period, inside the 5% that the trial
netlist needed.

Clock tree
----------

The hook gave every SRAM its own clock buffer (16 to 30 um from the leaf it
stands beside) and balanced the port registers::

    cts balance: 794 port registers, arrival 436.6 to 530.8 ps, median 495.8 ps
    cts balance: 0 gates and 129 registers lifted, 21 delay buffers, arrival 474.5 to 533.2 ps, median 492.4 ps
    [INFO RSZ-0032] Inserted 16489 hold buffers.
    worst slack max -125.45
    worst slack min -19.65

Most hold buffers went to scan inputs, where a chain joins flip-flops on
different clock-gate subtrees. The setup worst was ``scan_en`` into the
``apb_clk`` scan flip-flops, which the flow timed as a functional crossing.
That path switches only in shift, and commit 1929a32 takes it out of the
flow's setup repair (this run still had it).

Global routing
--------------

No overflow, 770,329 um of wire, 19.4% of the M2 to M7 resources (M2 38.0%).
The stage took 49 minutes, most of it setup repair on the same ``scan_en``
path, and added 1,450 hold buffers. Timed afterwards one corner per session
in the ``func`` mode with placement parasitics and the tree stage's M5 clock
wire estimate (``flow/timing_summary.tcl``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - SS
     - -9.4 ps
     - -0.016 ns
     - +16.5 ps
   * - FF
     - +181.8 ps
     - 0
     - -3.9 ps

The SS setup misses are the top bits of the event counters in the core
registers (four endpoints). FF hold misses by 3.9 ps, TNS -4.1 ps. A trial
hold repair at FF alone on a copy of this database, with the 15 ps margin,
inserted 697 buffers and left SS setup unchanged, so the last misses are
small and fit an ECO on the routed database. A first reading of this
database with the platform's default clock wire estimate (51 ohm/um, which
the tree stage replaces with M5) had given -56.4 ps at SS and -77.2 ps at
FF, which overstated the clock insertion. The cells are 109,806 with SLVT at
10.0%.

The port registers (``checks/clock_latency.tcl``) were clocked from 409 to
533 ps (mean 459 ps): hold repair after the balance moved them again, so the
balance must come after hold repair or be repeated after it. The register
file port table (``make port-table`` on ``5_1_grt.odb``) has every port
positive at both corners:

.. list-table::
   :header-rows: 1

   * - Port
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - Issue (pass read)
     - 131.9
     - 52.9
     - 525.6
     - 15.2
   * - Cull
     - 106.3
     - 102.9
     - 510.2
     - 44.2
   * - Leaf hand-off
     - 48.1
     - 148.0
     - 473.3
     - 68.5
   * - Intake
     - 11.3
     - 67.6
     - 456.2
     - 19.1
   * - Writeback
     - 196.2
     - 84.0
     - 547.3
     - 33.7
   * - Leaf result
     - 89.6
     - 70.6
     - 490.3
     - 18.8

Times in ps, from placement parasitics, not extracted ones.

Not finished
------------

Detailed routing was running when these records landed: 17,416 violations at
80% of its first pass after 50 minutes. No extracted parasitics, GDS, DRC,
LVS, IR drop or whole sign-off run exists for this run yet.
