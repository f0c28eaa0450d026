Run rtt_tile-4: make signoff from a clean checkout, through global routing
===========================================================================

``make signoff`` started at 04:35 UTC in a clean checkout of commit 2fb4f6d
(RTL of d0db54e, frozen), twelve threads, seed 42, with an empty build folder
(a link to a folder outside the checkout). During synthesis the checkout was
fast-forwarded to 3d9aec8, which changed only ``flow/grt.tcl`` (a retry of the global route
stage's legalizations); the route stage, the first to read that file,
started after it. Neither retry was needed in this run: no legalization
failed. The target runs the stages, the routed-database ECO, the hand-off
views, the whole ``signoff run`` and ``make checks``.

**State when this record landed:** detailed routing finished with no
violations (route stage 12,173 s); the final stage (fill, final database,
extraction, GDS) was running. The ECO, sign-off and project checks after it
have no result yet, so this run has no verdict; it was left running.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synth
     - 541 s
     - 88,881 cells, 19,861 um2
   * - floorplan
     - 150 s
     - 16 chains: 79 flops on ``apb_clk``, 840 to 842 on ``core_clk``
   * - place
     - 986 s
     - ``place check`` clean
   * - cts
     - 1,244 s
     - see below
   * - global route (in ``route``)
     - 2,173 s
     - no overflow, 762,899 um
   * - detailed route (in ``route``)
     - 2 h 46 min (first pass 36 min 40 s, second 53 min), peak 38.5 GB
     - violations after passes 0 to 6: 26,080, 3,344, 2,362, 65, 19, 19, 0
       (rtt_tile-2: 32,044 after a 53-minute first pass on eight threads);
       589,667 um of wire, 1,060,021 vias

Tree stage
----------

- Port registers: 440.3 to 528.4 ps, mean 491.2 ps, before the balance;
  479.4 to 528.4 ps, mean 499.2 ps, after it (26 delay buffers added, 11 of
  them taken out again as overshooting). Placement estimates, SS.
- Setup repair ended at +0.067 ps with no failing endpoint.
- Hold repair: 9,490 endpoints, 15,770 buffers (+5.3% area), -18.6 ps left
  on ``u_ray_state_file.g_slot[0].tmax_field[28]$_DFF_P_/SI`` (RSZ-0064).
- Legalization passed at the first try.

Global route
------------

Lighter M2 and M3 (``flow/grt.tcl``: 0.5 and 0.4 against the platform's
0.25) moved wire up: M2 demand 249,885 (43.4% of its derated tracks) against
330,036 in rtt_tile-2, M3 321,365 (35.9%), M4 260,408 (28.7%). The stage's
repair: setup +0.035 ps, 552 hold buffers to +15.0 ps of hold in its own
two-corner session; 108,510 core cells, SLVT 9.9%.

``flow/timing_summary.tcl`` on ``5_1_grt.odb``, one corner per session,
global-route parasitics, M5 clock wire estimate, func mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - SS
     - -1.79 ps (``u_box_lanes.magnitude_a[193]``)
     - -5.2 ps
     - +16.84 ps
   * - FF
     - +181.52 ps
     - 0
     - +9.17 ps (``u_node_ram_3`` ``wd_in[95]``)

``checks/clock_latency.tcl`` on the same database (placement estimates):
core_clk port registers 422.3 to 526.9 ps at SS (mean 469.2 ps) and 245.1
to 317.0 ps at FF (mean 278.0 ps), so the balance of the tree stage had not
held through hold repair and legalization; this is what the ECO's second
balance on extracted parasitics is for.

Scan links and hold buffers
---------------------------

Timing rtt_tile-2's ``4_cts.odb`` at FF showed why the tree stage needs so
many hold buffers: a scan link's own margin is large (clock to QN 32.9 ps
against 5 ps of hold time and 8 ps of uncertainty), but 7,041 of the 12,673
links join flops on different clock nets, and the skew between a clock
gate's branch and the ungated tree reached 76 ps (``planes_q[142]`` to
``group_plane[1]``, -18.5 ps after three hold buffers). Branch
``next-run`` (commit 030b8a9) keeps each clock net's flops together within
windows of 128 flops; restitched on rtt_tile-2's placed database, windows of
64 and 256 flops gave 2,358 and 1,223 such links. It has not been through a
run.

The ECO stage that follows
--------------------------

``make eco`` (``flow/eco.tcl``, ``flow/eco.mk``) has run on two databases
only: unrouted, on rtt_tile-2's global-route database with placement
estimates, and routed, on the platform's small gcd example, where it added a
hold buffer and routed it to no violations, then made the final database and
GDS. On rtt_tile-4 it has not run yet. Known limits, found while trying it:

- ``repair_timing -setup`` on a routed database stopped with RSZ-0074 (it
  could not build a buffer tree from the database's global routes), so the
  ECO repairs only hold on a routed database; setup is left as routed.
- New nets (delay and hold buffers) carry no parasitics in the ECO's own
  timing, so its balance and hold figures are optimistic by their wires
  until the final stage extracts them.
- ``flow/eco.mk`` repeats the two hand-off commands of ``flow/flow.mk``
  with another results folder; ``flow/flow.mk`` could not be edited without
  making every stage of this run rerun.

After landing: the final stage and the ECO's first steps
--------------------------------------------------------

The run went on after the record above landed. The final stage took 501 s.
The ECO (``build/rtt_tile-eco/logs/5_4_eco_1.log``) read the final stage's
extraction at both corners in one session, flow mode:

- before the ECO: setup WNS +2.1 ps, TNS 0; hold WNS -1.3 ps;
- port registers 432.9 to 498.5 ps, mean 458.4 ps at SS (the late side 40.1
  ps from the mean); the balance added 15 delay buffers and took 14 out again
  as overshooting, leaving 431.7 to 498.5 ps: it did not close the late side,
  which needs a faster path rather than a later one;
- hold repair: 732 endpoints, 767 buffers, hold WNS +15.0 ps, setup
  unchanged at +2.1 ps (new nets without parasitics);
- 1,496 nets to route again; its detailed route started at 08:59.

These are the ECO's own figures, not sign-off's.

At 10:13 UTC the ECO's detailed route had ended its first pass with 2,670
violations, about 70 minutes after it started (pin access of the whole tile
included), and was in its second pass. The incremental route rips up far
more than the 1,496 changed nets' surroundings suggest; an ECO of this size
costs about as much as a third of a full detailed route here. Sign-off had
not started when the session had to end.

The route-mode ECO was stopped in its second pass, and the ECO was rewritten
to change threshold-voltage flavours only (``ECO_MODE=swap``, commit
b13f92b), which needs no new route.

Later reads of rtt_tile-4
-------------------------

Before its machine was replaced, with every result of this run, the
following were read from rtt_tile-4's databases. Their logs and
``report.json`` went with the machine; the figures below are the ones that
were copied out at the time.

``flow/timing_summary.tcl`` on ``6_final.odb`` with ``6_final.spef``, one
corner per session, func mode: SS setup +2.1 ps, SS hold +12.9 ps; FF hold
-1.3 ps, one endpoint below 0
(``u_traverse_ctrl.u_stack_ram_0.u_macro/wen_in``) and 726 below the 15 ps
margin. Port registers at FF: 256.2 to 293.1 ps, mean 274.1 ps.

The swap ECO (``flow/eco.tcl``, ``ECO_MODE=swap``) in a scratch folder on
``5_route.odb`` with ``6_final.spef`` at both corners, about 3.5 minutes:

- before: setup +2.1 ps, hold -1.3 ps;
- port registers at SS from 432.9 to 498.5 ps (mean 458.4 ps) to 437.1 to
  483.0 ps (mean 458.1 ps): eleven clock buffers made faster, two slower;
- hold: 166 cells made slower, 73 of them launching registers, 106 tries
  undone for setup or the register's own input hold; after it setup +1.7 ps
  and hold +1.5 ps, with 576 endpoints still between 0 and the 15 ps margin;
- SLVT 10,734 of 108,510 cells (9.9%).

A ``signoff run`` of the whole configuration on the unchanged final
database (``-D flow_work=build/rtt_tile``, eight jobs) was cut off with the
machine. Groups that had ended: lock passed; design passed (132 s); bench
passed, 14 of 14 (1,506 s); antenna, placement, crossings, equiv, lvs, grid
and power passed every item but one, the pending row that stood for them
while nothing under it failed, so those rows were due to be removed;
structure failed on four constant bits each of ``leaf_out_slot`` and
``node_req_tag`` and on the unread ``apb_paddr[1:0]`` and
``leaf_res_type``, which the interface description documents and which
``signoff/rtt_tile.toml`` now lists under ``[[allow]]``. Timing, clocks,
slack, drc, ir, routing, gatesim, rtl, macros, parasitics, electrical,
corners, record, coverage and mutants had no result when it was cut off.
