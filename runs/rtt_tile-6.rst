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
copy of this run's routed database (``/var/cache/caura-rtt/ecotry6``), then
in the run: two swaps taken back, setup +6.4 ps, hold +5.1 ps, 216 swaps,
SLVT 10,738 of 108,674 cells (9.9%); 479 s with the final stage and GDS.
The second ``make signoff`` in the same checkout kept every stage up to
``route`` and ``final`` by their stamps, ran the ECO again, and then
``signoff run`` and ``make checks``.
