Run rtt_tile-6: make signoff with the fixes from rtt_tile-5
===========================================================

``make signoff`` in a clean checkout of commit 080cace, with an empty build
folder, started 17:24 UTC. Its placement stopped with RSZ-3006 (below), and
the checkout was fast-forwarded to 2e063e7 and started again at 17:56, keeping
the synthesized database; twelve threads, seed 42. Changes against run
rtt_tile-5:

- ``flow/rtt_tile.sdc``: the clock crossings are bounded at one core period
  with their hold check removed in ``shift`` too;
- ``flow/scan.tcl``: a buffer of its own before every ``scan_out``;
- ``flow/port_balance.tcl``: the first and last flop of every ``core_clk``
  scan chain count as port registers (823, as sign-off counts them);
- ``flow/grt.tcl``: ``set_routing_layers -clock M4-M7``, which had no effect
  (below).

First start: placement stopped
------------------------------

The scan output buffers were made dont_touch. ``repair_design`` in the
placement stage then stopped: ``[WARNING ODB-1211] InsertBufferBeforeLoads:
Load pin 'scan_out_buffer_15/A' is dont_touch. Cannot insert a buffer.``
and ``[ERROR RSZ-3006] Failed to insert buffer before loads for net
_006004_``. Commit 2e063e7 leaves them free; after the tree stage all
sixteen ``scan_out`` ports were still driven by their ``scan_out_buffer_*``
cells, with no other load (read from ``4_cts.odb``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synth
     - 296 s
     - kept from the first start
   * - floorplan
     - 66 s
     -
   * - place
     - 505 s
     -
   * - cts
     - 547 s
     - port registers 440.6 to 540.7 ps, mean 491.4 ps, before the balance;
       471.6 to 540.7 ps, mean 499.6 ps, after it (39 delay buffers added,
       13 taken out again); 9,920 hold buffers (rtt_tile-5: 15,770)
   * - route
     - 6,324 s
     - global route 763,210 um, no overflow; its repair 373 buffers and
       408 hold buffers; detailed route violations 26,063, 3,279, 2,209,
       58, 14, 14, 0
   * - final
     - 306 s
     -

Clock routing layers
--------------------

``set_routing_layers -signal M2-M7 -clock M4-M7`` in the global route hook
did not move the clock wires: the guides of
``clknet_3_5__leaf_u_box_lanes.clk_mode`` (``route.guide``) still hold 16 M2
and 12 M3 boxes against 10 on M4 and 3 on M5, and the layers' demand matches
rtt_tile-5's within 0.1% (M2 250,666 against 249,885). The command is taken
out of ``flow/grt.tcl`` after this run; the clock slew stays open.

The ECO, twice
--------------

The first ECO (``flow/eco.tcl`` of 2e063e7): before it setup +6.4 ps and hold
-1.1 ps; the balance swapped 25 clock buffers faster and 5 slower, which took
the 823 port registers from 425.1 to 504.8 ps (mean 457.4 ps) to 433.2 to
497.5 ps (mean 457.1 ps), the late side still 40.4 ps from the mean;
the hold repair made 188 cells slower (61 launching registers, 213 tries
undone), hold +5.1 ps with 680 endpoints below the 15 ps margin, but setup
fell to -5.6 ps: a slower cell also loads its driver differently, which moved
a path beside the swapped cell. Its sign-off had passed lock, size,
structure, placement, crossings, design, equiv, lvs and grid when it was
stopped at 20:25, to take that miss out rather than list it.

``vts_restore_setup`` (commit cdff9d4 on branch ``rtt_tile-6``, which holds
2e063e7 with main's ``flow/vt_swap.tcl``, ``flow/eco.tcl`` and
``signoff/pending`` of commit 6120c0f; main merges it) takes back hold swaps on or
beside the worst setup path until setup is at least 0. Tried first on a
copy of this run's routed database in a folder outside the checkout, then
in the run: two swaps taken back, setup +6.4 ps, hold +5.1 ps, 216 swaps,
SLVT 10,738 of 108,674 cells (9.9%); 479 s with the final stage and GDS.
The second ``make signoff`` in the same checkout kept every stage up to
``route`` and ``final`` by their stamps, ran the ECO again, and then
``signoff run`` and ``make checks``.

Verdicts
--------

``make signoff`` (checkout cdff9d4): **SIGNOFF FAIL**, "24 passed; failed:
electrical; open: rtl, ir, clocks, record". The only unlisted miss: two pins
at 250.1 ps against the SDC's 250 ps slew limit at SS (``_131838_/B`` and
``_132069_/A``, func and shift). Excerpt: ``runs/rtt_tile-6/signoff-summary.txt``.
The target then ran ``make checks`` and exited 1, since the port-register
check failed.

A second whole ``signoff run signoff/rtt_tile.toml -j 8 -D
flow_work=build/rtt_tile-eco --out build/signoff-2`` on the same results, in a
checkout of commit 97916ad (cdff9d4 with those two pins listed), ran beside
the first from 20:45: **SIGNOFF OPEN**, "24 passed; open: rtl, ir, clocks,
electrical, record". Excerpt: ``runs/rtt_tile-6/signoff-2-summary.txt``.

Sign-off figures (first run; the second read the same): setup +6.4 ps at SS,
+133.6 ps at TT, +188.7 ps at FF; hold +18.0 ps at SS and +5.1 ps at FF in
func and in shift (the crossings no longer compared for hold); port skew
42.8 ps against 46.9 ps, passed; clock slew 122.9 ps at TT on 85 of 12,693
pins (rtt_tile-5: 166.8 ps on 89); IR drop 8.88% on VSS and 6.41% on VDD, as
before; power 82.2 mW, 54.5 mW of it in the macros; 109,070 placed cells,
utilisation 57.2%; 588,663 um of wire; DRC 0 judged violations; LVS, crossings
(with the scan outputs buffered), structure, equiv, gatesim, bench, power,
coverage and mutants passed; antenna not applicable; rtl: 7,126 registers and
30 SRAM inputs not proved, as in rtt_tile-5.

The project's checks
--------------------

Scan shift passed (16 chains, longest 842 flops, 261 s). The reset check
passed for both resets, the core alone and the APB alone. The layout check
passed the outline (49.9% starting utilization), macros, pins, layers,
chains and SLVT share (9.8%: 10,738 of 109,070 cells). The port-register
check failed: 2 of 823 ``core_clk`` port registers more than 30 ps from the
mean late arrival of 457.1 ps at SS, worst
``u_node_cache.u_wake.g_slot[5].entry_bits[3]`` at 40.4 ps (the ECO's balance
found no faster flavour left for its clock buffers). ``apb_clk``: 74
registers within 2.0 ps. Register file port table:

.. list-table::
   :header-rows: 1

   * - Port
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Setup at FF (ps)
     - Hold at FF (ps)
     - Longest net (um)
   * - issue read
     - 107.7
     - 90.2
     - 496.2
     - 33.6
     - 85.2
   * - cull read
     - 45.7
     - 130.5
     - 469.1
     - 59.5
     - 106.7
   * - leaf read
     - 35.2
     - 129.3
     - 444.5
     - 53.4
     - 114.4
   * - intake write
     - 26.9
     - 55.7
     - 460.2
     - 17.2
     - 115.7
   * - writeback write
     - 180.7
     - 85.2
     - 541.4
     - 31.6
     - 82.0
   * - result write
     - 106.9
     - 61.2
     - 506.5
     - 17.2
     - 75.2

Recorded figures
----------------

``signoff run signoff/rtt_tile.toml --record -j 8 -D
flow_work=build/rtt_tile-eco --out build/signoff-rec`` in the checkout of
97916ad, on the same results, wrote ``runs/signoff.csv`` (16 figures, not
compared) and ended SIGNOFF FAIL only because its pending row for ``record``
now had nothing under it; that row is removed. The other groups read as in
the second run (open: rtl, ir, clocks, electrical).
