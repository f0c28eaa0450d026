Run rtt_tile-5: make signoff from a clean checkout, to its verdict
==================================================================

``make signoff`` from a clean checkout of commit b13f92b (RTL of d0db54e,
frozen) on a new machine, twelve threads, seed 42, with an empty build folder
(a link to a folder outside the checkout), started 14:21 UTC and reached its
verdict at 17:16.
The flow's stages repeated run rtt_tile-4 exactly (the same 440.3 to
528.4 ps of port registers before the tree's balance, 15,770 hold buffers,
the same seven detailed-route passes down to 0 violations, the same ECO
figures), on a machine about twice as fast.

**Verdict: SIGNOFF FAIL.** Fourteen groups failed only on their pending rows,
which no longer had anything failing under them (the list had been written
before any final database existed). The real misses were open under rows
that had been written for other reasons: ir, slack, clocks, electrical, rtl
and record. ``runs/rtt_tile-5/signoff-summary.txt`` is the excerpt of its
``report.json`` (written by ``runs/report_summary.py``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synth
     - 239 s (88,871 cells)
   * - floorplan
     - 62 s
   * - place
     - 440 s
   * - cts
     - 537 s
   * - route (global and detailed)
     - 6,564 s; global route 762,899 um, no overflow; detailed route
       violations 26,080, 3,344, 2,362, 65, 19, 19, 0
   * - final
     - 275 s
   * - eco (swap mode)
     - 380 s with its final stage and GDS
   * - ``signoff run``, eight jobs
     - about 30 minutes (mutants the longest, 1,826 s)

The ECO (``build/rtt_tile-eco/logs/5_4_eco_1.log``): port registers 432.9 to
498.5 ps, mean 458.4 ps, to 437.1 to 483.0 ps, mean 458.1 ps (eleven clock
buffers faster, two slower); hold: 166 cells made slower, 73 of them
launching registers, 106 tries undone; worst hold +1.5 ps with 576 endpoints
between 0 and the 15 ps margin; 179 swaps; SLVT 10,734 of 108,510 cells.

Sign-off figures
----------------

From ``report.json``: setup slack func +1.7 ps at SS, +136.6 ps at TT,
+193.1 ps at FF; func hold +13.2 ps at SS, +12.4 ps at TT, +1.5 ps at FF;
power 82.2 mW (macros 54.5 mW); placed cells 108,906; utilisation 57.2%;
wire 589,668 um (M2 125,217, M3 194,088, M4 163,104, M5 52,796,
M6 49,496, M7 4,966); DRC 0 judged violations (41,788 markers in the
nineteen rules that stock blocks break too; the deck ran on 89 of 442
windows); LVS, antenna, grid, placement, macros, routing, crossings,
structure, equiv, gatesim, bench, coverage and mutants clean.

Misses and their diagnosis
--------------------------

- slack, ``hold/shift``: -324.6 ps at SS (67 endpoints), -243.6 at TT,
  -202.3 at FF, all from ``apb_clk`` flops to ``core_clk`` flops. The SDC
  timed the crossings as synchronous paths in ``shift``. A session of
  OpenSTA on the ECO database (SS, shift) listed the 68 endpoints of such
  paths: every one a data input of an ``SDFHx1``, which ``scan_en``
  deselects during shift; the one path from ``core_clk`` to ``apb_clk``
  also ends on one. The two trees' insertion delays differ by about 380 ps
  (about 80 ps for ``apb_clk`` and 458 ps for ``core_clk`` at SS). Fix in
  run rtt_tile-6: the crossings are bounded and their hold removed in every
  mode, and the integration notes ask the tester to pulse one clock per
  capture cycle.
- electrical, ``port_buffers``: ``scan_out[3]`` to ``[6]`` shared a net with
  logic. The flow buffers its output ports before the chains are stitched;
  the four last flops also drive logic. Fix in rtt_tile-6: ``flow/scan.tcl``
  puts a buffer of its own before every ``scan_out``.
- clocks, ``port_skew/func/SS/core_clk``: 53.7 ps against the 46.9 ps bar
  (5% of the period), on ``u_node_cache.u_wake.g_slot[5].entry_bits[3]``, the
  last flop of scan chain 8. Sign-off counts 823 port registers, the ECO
  794: the scan ports keep budgets in ``func``, so the first and last flop of
  every ``core_clk`` chain are port registers too. With them,
  ``balance_port_pins`` finds the same 823. Fix in rtt_tile-6: the tree's
  and the ECO's balance include them, and ``checks/clock_latency.tcl`` holds
  them to the specification's 30 ps (on this run: 13 registers over, worst
  49.3 ps from a mean late arrival of 457.8 ps).
- clocks, ``slew``: 89 clock pins over 60 ps at TT, up to 166.8 ps on
  ``u_box_lanes.child_base_mode[12]``. An OpenSTA session at TT with the
  final SPEF gave the same 89 pins, on eight leaf nets of the box-test lanes'
  gated clocks; the worst leaf (``clknet_3_5__leaf_u_box_lanes.clk_mode``,
  ten flops) spans 77 by 53 um, and its 131.9 um of wire ran on M2 to M4
  (38 M2 and 27 M3 segments), where the tree had been built for M5 wires.
  Partial fix in rtt_tile-6: clock nets are routed on M4 to M7.
- ir: 8.9% on VSS and 6.4% on VDD, see the pending list; not addressed in
  rtt_tile-6.
- rtl: 7,124 registers and 30 SRAM inputs not proved, see the pending list;
  not diagnosed.
- record: no row in ``runs/signoff.csv``.

The project's checks
--------------------

``make checks`` on the ECO results: scan shift passed (16 chains, longest
842 flops, 243 s); the four-state reset check passed for both resets, the
core alone and the APB alone; the layout check stopped, because the ECO's
folder holds no ``1_synth.odb``, and make then skipped the port table. Run
again by hand after the fix (``make -k check-layout port-table
FLOW_WORK=build/rtt_tile-eco``): floorplan, outline, pins, layers, chains
and SLVT share (9.9%) passed; the port-register check failed as above; the
register file port table at SS and FF, after its routed-length fix
(``build/checks/port_table_ss.rst`` and ``_ff.rst``):

.. list-table::
   :header-rows: 1

   * - Port
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Longest net (um)
     - Setup at FF (ps)
     - Hold at FF (ps)
   * - issue read
     - 112.8
     - 84.7
     - 84.7
     - 494.7
     - 29.9
   * - cull read
     - 20.5
     - 123.1
     - 106.6
     - 467.3
     - 55.1
   * - leaf read
     - 8.6
     - 135.9
     - 116.7
     - 427.7
     - 58.4
   * - intake write
     - 34.7
     - 65.0
     - 116.3
     - 466.2
     - 19.6
   * - writeback write
     - 198.5
     - 71.3
     - 82.5
     - 551.8
     - 26.7
   * - result write
     - 118.6
     - 63.3
     - 75.4
     - 514.7
     - 25.0

At FF the longest nets are 84.7, 106.6, 86.9, 116.3, 82.5 and 67.7 um in the
same order (the worst path's net differs for two ports).
