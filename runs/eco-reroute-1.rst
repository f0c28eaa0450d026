Experiments G to G3: the ECO's nets routed in detail in the whole database
==========================================================================

The sixth attempt at the specification's 15 ps hold margin on release 1.0's
routed layout. Runs rtt_tile-13 and rtt_tile-14 routed the ECO's 1,406 hold
buffers with every other wire held as a special wire, which the router
does not check for corner and end-of-line rules, and the clean-up route
that was to repair that takes the copied wires as fixed
(``runs/rtt_tile-14.rst``). Experiment F of that session instead destroyed
the wires of the ECO's nets in the ECO's legalized database, where every
other net stays regular with its wire, and routed them in detail there; it
stopped in its third pass with DRT-1231. This session ran that route again
(G), found why it could not converge, and started it again with the cause
taken away (G2), through the flow's new scripts.

Both experiments start from run rtt_tile-14's legalized ECO database
(``5_eco_placed.odb``, written by ``flow/eco.tcl`` at commit b75ac80 in
``ECO_MODE=swap_buffer``: 345 flavour swaps, 1,406 hold buffers, 2,773
changed nets without wires). They ran alone on the machine of runs
rtt_tile-11 to rtt_tile-14 (15 cores at 2.0 GHz, 47 GB), 12 threads, seed
42, with the out-of-memory score of each process set so that the kernel
would end it first.

What changed
------------

- ``flow/eco_route.py`` gains a list step: it takes the nets that its route
  step would route (the changed nets, the routed nets with M1 or M2 shapes
  over a new cell except clock nets and nets on setup-critical paths, and
  unrouted nets with pins), destroys their wires and writes the database
  with every net regular. On run rtt_tile-14's database it listed the same
  4,402 nets as that run's route step, in 31 s (commit b3c19f3).
- ``flow/eco_reroute.tcl`` routes them globally and then in detail in the
  whole database, at most ``ECO_REROUTE_END_ITER`` passes (16), with a DRC
  report after every pass; after a stop on DRT-1231 it destroys the wires
  of the pins' nets too and routes again in the same session, up to
  ``ECO_REROUTE_ATTEMPTS`` (2) times. Its control flow was tried with a
  stand-in router that first stops with DRT-1231 (commit b3c19f3). From
  commit 985770d it first takes the clock tree's non-default rules off
  (below).
- ``ECO_MODE=swap_reroute`` (``flow/eco.mk``) runs ``flow/eco.tcl`` as
  ``swap_buffer`` does, then the list step, ``flow/eco_reroute.tcl``,
  ``flow/eco_fill.tcl`` and the final stage. It is not the default, and no
  ``make signoff`` has run with it.
- ``flow/eco_retry_pins.txt`` lists the two pins that stopped F
  (``u_traverse_ctrl.g_slot[11].trail_q[22]$_DFF_P_/SI``,
  ``u_box_lanes.magnitude_a[134]$_DFF_P_/SE``), so that their nets
  (``_005208_`` and the scan-enable branch ``net15312``) are routed from the
  start.

G: F again with the retry nets
------------------------------

``eco-reroute-1/g.tcl``: the wires of run rtt_tile-14's 4,402 route-step
nets and of the two retry nets were destroyed (1,627 besides those that the
ECO had already destroyed), then pin access was run alone and every pin of
a standard cell on a signal net was read for a preferred access point,
before the global and detailed route.

- A first try stopped itself after 12 minutes: its reading counted the SRAM
  pins, whose access points the database keeps elsewhere, and a Tcl list
  quoting error destroyed the wires of 1,021 nets on SRAM pins. It was
  started again with macros left out; none of its results are used.
- Pin access: 0 standard-cell pins without a preferred access point, on
  nets with wires or without. So F's two pins did have access points. In
  the router's source, DRT-1231 is raised when none of a pin's access
  points lies inside the route box of the worker that routes its net, which
  depends on where that pass cuts the die; this is why the message names
  nets that the ECO did not touch.
- Detailed route: pin access 8 min 36 s; first pass 52 min 20 s, 10,670
  violations; second pass 58 min 25 s, 2,103 violations. Stopped by hand at
  06:08 UTC, 2 minutes into the third pass, for the reason below; no
  database was written.

The second pass's report, classified by ``eco-reroute-1/marker_classes.py``
(``eco-reroute-1/g_pass1_markers.txt``): 1,557 of the 2,103 markers name no
net that the route laid, but a clock net whose wires it had kept:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Markers
     - Count
     - Nets
   * - metal spacing, M1
     - 774
     - a kept clock net, alone (426) or against VDD or VSS (348)
   * - metal spacing, M2
     - 782
     - a kept clock net, against a rail (670) or a kept signal net (112)
   * - metal spacing, M3
     - 1
     - a kept clock net and a kept signal net
   * - every other marker
     - 546
     - a net that the route laid

Every such clock net carries one of the tree's 403 non-default rules
(``CTS_NDR_*``, double spacing). Their wires are release 1.0's, unchanged,
and sign-off's ``routing`` check, which reads the LEF's rules, passed them
in releases 1.0 and 1.1; the same 774 M1 markers stood in F's second pass
and in E1's first (``runs/rtt_tile-14.rst``). The router applies the
rule's spacing to wires that it did not lay and cannot move away from a
rail, so these markers would stay, and each later pass, which works
wherever markers are, would visit most of the die again (run rtt_tile-11's
full detailed route took 36 minutes for its fourth pass, which began with
2,501 markers). The router
would then have run all 16 passes and still ended with them.

G2: the flow's scripts, with the non-default rules taken off
------------------------------------------------------------

``flow/eco_reroute.tcl`` at commit 985770d takes the non-default rule off
every net before routing (403 nets): the old clock wires keep their
shapes, and a clock wire that the router lays anew meets the LEF's
spacing. G2 ran the list step (commit b3c19f3) on run rtt_tile-14's
legalized database with the two retry nets' wires destroyed as
``flow/eco.tcl`` destroys them (4,404 nets without wires), then
``flow/eco_reroute.tcl`` in the flow's environment, from 06:10 UTC.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Time and result
   * - start of the session
     - non-default rule taken off 403 nets; 4,404 nets without wires;
       global route 16 s
   * - attempt 1: pin access
     - 8 min 24 s
   * - attempt 1: first pass
     - 20 min 32 s (52 min 20 s in G), 8,925 violations; metal spacing on
       M1 26 (796 in G) and on M2 186 (992 in G)
   * - attempt 1: second pass
     - 19 min 33 s (58 min 25 s in G), 490 violations (2,103 in G)
   * - attempt 1: third pass
     - stopped after 8 minutes, at 07:02:47 UTC, by DRT-1231 on
       ``u_traverse_ctrl.g_slot[12].trail_q[5]$_DFF_P_/SI``: a
       flop-to-flop scan link (net ``net24568``, two pins) that the ECO had
       not changed, on an unswapped SDFHx1 with two new hold buffers in
       the rows beside it. As in F, the pin is the scan input or enable of
       an SDFHx1.
   * - attempt 2, in the same session (the net lost its wire and was
       routed globally again)
     - the router began with the 27 GB of the first attempt still held.
       Pin access 8 min 14 s; passes: 25,209 violations (21 min 7 s),
       3,417 (23 min 57 s), 2,191 (13 min 4 s), 259 (5 min 45 s), 189
       (32 s), 188 (7 s), then eleven passes of no time with 188 left;
       the route ended at 08:16:49 UTC (1 h 4 min 46 s) and the database
       was written
   * - the 188 violations left
     - every one names a net that the route laid (``marker_classes.py``
       on the final report): end-of-line keep-out 51, shorts 45, rechecks
       40, metal spacing 39, end-of-line spacing 7, cut spacing 6, on M2
       to M6

So the non-default rules were the cause of F's and G's slow passes and of
the markers that would never clear, and without them the route of the
whole database reached 490 violations in 38 minutes. But the retry after
DRT-1231 in the same session did not start afresh: the router kept the
first attempt's state, its first two passes left five and seven times as
many violations as the first attempt's, and it stopped improving at 188
real violations, with its last eleven passes doing nothing. ``flow/eco.mk``
therefore retries such a stop in a new session (commit 71f7c57), with the
stopped pins' nets routed from the start and G2's pin added to the retry
list; a new session costs about 50 minutes to the second pass.

**G2's hold.** G2's database went through ``flow/eco_fill.tcl``, the
flow's final stage and GDS (as ``ECO_MODE=swap_reroute`` runs them) and
``make check-hold`` (one corner a session, the final stage's extraction):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Endpoints under 15 ps at FF, each mode
     - Release 1.1 (swaps only)
     - Run rtt_tile-13 (held wires)
     - G2 (whole database)
   * - in all
     - 594
     - 34
     - 110
   * - worst (ps)
     - +0.90
     - +10.90
     - +11.47 (``u_node_cache.u_node_ram_1.u_macro/wd_in[111]``)
   * - at SS
     - 1
     - 0
     - 0

G2's 110 (the same endpoints in func and shift) are 52 scan links through
cells, 41 register data paths, 15 flop-to-flop scan links and 2 SRAM
inputs; 12 lie under 13 ps. The ECO's buffers were sized to 16 ps on the
old wires, and the nets around them now have new wires. These figures
come from a database that still holds the router's 188 violations, and
sign-off did not read it.

**G3: a new session of the router.** G2's database (188 violations) was
routed in detail once more in a session of its own (pass limit 64, as
the flow's own route uses; 12 threads): pin access 8 minutes, then the
first pass ended with no violation, at 08:49 UTC, 22 minutes after the
start. So the 188 were what a stalled session could not see again, not
wires that could not be laid. ``flow/eco_cleanup.tcl`` now takes that
role in ``ECO_MODE=swap_reroute`` (commit 689dc1a): a new session on the
reroute's database that fails unless the route ends clean.

**A second swap pass.** ``flow/eco.tcl`` in the swap mode, run again on
G2's final database with that database's own extraction (both corners read
from it), swapped 40 cells to a slower flavour (6 launching and 21
capturing registers among them) and left 75 endpoints under the margin at
FF, as ``make check-hold`` then read them in func: 52 scan links through
cells, 11 flop-to-flop scan links, 10 register data paths and 2 SRAM
inputs, worst +11.5 ps; none at SS. Its two-corner session read setup at
+2.1 ps (release 1.1: +3.8 ps at SS in sign-off).

**G3's layout through sign-off.** G3's database went through
``flow/eco_fill.tcl``, the flow's final stage and GDS, ``make check-hold``,
and ``signoff run --only routing,drc,slack`` on it (12 cores, a folder of
its own; not a sign-off run). Hold is G2's exactly: 110 endpoints under
15 ps at FF in each mode, the same four causes, worst +11.47 ps, none at
SS. Sign-off's ``slack`` check passed, 42 of 42 items, in 388 s: setup
+2.1 ps in func at SS (+157.1 ps in shift), hold +11.5 ps at FF in func and
shift and +25.2 ps at SS, so ``make check-hold`` and sign-off agree on the
worst hold at FF to the 0.1 ps that sign-off's report prints.

Sign-off's ``drc`` check passed, 3 of 3 items, in 1,065 s (the kit's deck
on 89 of the die's 442 windows, as in a sign-off run). Its ``routing``
check passed, 6 of 6 items, in 1,484 s: 0 violations of the LEF's rules,
0 opens of 111,291 signal nets, 0 shorts. The partial run's summary read
``SIGNOFF PARTIAL rtt_tile (not signed off): 3 passed``, with wire length
598,730 um, setup slack +0.002105 ns and hold slack +0.011472 ns. So the
whole-database route with the clean-up session gives a layout that
sign-off's routing, DRC and slack checks pass; what it does not yet give
is the 15 ps hold margin.

The session's script was edited (commit 71f7c57) while G2 ran it: OpenROAD
reads a sourced script a command at a time, so the commands after the
route loop came from the edited file at the old offset. They counted the
violations, wrote the database and printed the end, and the session then
stopped on a Tcl error in a fragment of the new text; the database and the
figures above come before that error. A script is not edited while a
session runs it.

What would come next (not run)
------------------------------

- Set the buffer margin so that the rerouted layout keeps 15 ps: the ECO
  sizes its buffers on the old wires, and the whole-database route then
  left 110 endpoints between +11.47 and +15 ps. At 18 ps the ECO took
  3,104 buffers and 6,137 nets on this layout (``flow/eco.mk``), which the
  whole-database route would take in its first pass; setup stood at
  +2.1 ps in G3, so the margin also has to keep setup. A trial of
  ``flow/eco.tcl`` at 20 ps (``ECO_MODE=swap_reroute``, from 09:33 UTC on
  run rtt_tile-14's base) made the same 358 swaps as runs rtt_tile-13 and
  rtt_tile-14, then found 5,316 endpoints under 20 ps and repaired them to
  a worst of +17.9 ps in its own reading (RSZ-0064 for the rest), for
  +1.6% of cell area against the 16 ps repair's +0.4% (1,406 buffers),
  with setup +3.8 ps; its legalization then failed on 5 of the new buffers
  (DPL-0036, then DPL-0033 after every cell was unlocked), so that margin
  needs more room for the buffers before it can be routed.
- Run the second swap pass in the flow, on the rerouted layout's own
  extraction, which took 110 endpoints to 75 on G2. ``ECO_MODE=swap_reroute``
  runs it since commit 10d5b73 (``ECO_REROUTE_SWAP``), the same commands as
  the pass by hand; in the flow they ran only with stand-in commands.
- Then ``make signoff`` with ``ECO_MODE=swap_reroute`` from an empty build
  folder. At this session's pace the ECO stage would take about 15 minutes
  for ``flow/eco.tcl``, 75 for the route (pin access and two or three full
  passes, as in G2's first attempt), 22 for the clean-up session and 10 for
  the final stage, plus about 50 more for each session that DRT-1231
  stops; with synthesis, the base, the views and sign-off (7, 10, 4 and
  61 minutes in run rtt_tile-12) about four hours.

Not run, and what is open
-------------------------

- No ``make signoff`` ran with ``ECO_MODE=swap_reroute``, and the
  session-retry loop of ``flow/eco.mk`` has run only with stand-in
  commands. ``ECO_MODE`` stays ``swap``; release 1.1 (commit 58d6b28) stays
  the latest release, with its 594 endpoints under the 15 ps hold margin at
  FF in each mode and 1 at SS.
- The whole-database route has not reached the 15 ps margin: G3's layout
  keeps 110 endpoints under it at FF (75 after a second swap pass, which
  ran on G2's layout only).
- Whether a new session after DRT-1231 routes as cleanly as G2's first
  attempt (490 after the second pass) was not run.
- G2's own layout was not judged by sign-off (it holds 188 of the router's
  violations); G3's was judged only by sign-off's ``routing``, ``drc`` and
  ``slack`` checks, which passed; the other checks of a sign-off run were
  not run on it.
- Why the router's window leaves some SDFHx1 scan pins without an access
  point was read from its source, not traced in a debugger.
- ``marker_classes.py`` was seen to stop with an error on a report with a
  malformed marker.
