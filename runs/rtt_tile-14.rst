Run rtt_tile-14: the held-wire route with a clean-up route, stopped by memory
=============================================================================

This run was to lay out a release 1.1.1 that closes the specification's
15 ps hold margin with the routed buffer ECO of run rtt_tile-13 (whose
layout sign-off failed on ``drc`` and ``routing``), now followed by a
clean-up detailed route of the whole database, with the clock nets held in
the held-wire route. It is ``make signoff HANDOFF_RUN=rtt_tile-14
SIGNOFF_RECORD=1`` of commit b75ac80 from an empty build folder, on the
machine of runs rtt_tile-11 to rtt_tile-13 (15 cores at 2.0 GHz, 47 GB).

It did not finish. 16 minutes into the clean-up route, the kernel's
out-of-memory killer ended the router (29 GB), because a separate
experiment of this session (the router's checker on a quarter of the die,
22 GB) ran beside it without being marked as the first process to end. The
command ended with exit status 2 after 5,276 s. A release needs one run
from an empty build folder, and a new one would not have ended within the
session, so the run was not resumed. Release 1.1 (commit 58d6b28) stays
the latest release.

The experiments of the same session (below) then showed that the clean-up
route as written could not have made the layout pass: the router's own
checks, which that route relies on, do not see most of the rules that
failed, and a third experiment routed the ECO's nets in the whole database
instead.

What changed (commit b75ac80)
-----------------------------

- ``flow/eco_cleanup.tcl``: after the copy, the whole copied database, in
  which every net is regular again, is routed in detail once more (12
  threads, at most 30 passes); the step fails unless the router's report is
  empty. ``flow/eco_fill.tcl`` then reads its result.
- ``flow/eco_route.py``: clock nets whose M1 or M2 shapes lie over a new cell
  stay held (``ECO_ROUTE_HOLD_CLOCK``, default 1); in run rtt_tile-13, 212 of
  them were routed again and delayed capturing clocks by up to 5.6 ps. A
  round that ends with violations still writes its database, and one round
  is run (``ECO_ROUTE_ROUNDS``), so that the clean-up takes what it leaves.
  The reader of blocking nets called ``isSupply()`` on the string that
  ``getSigType()`` returns in Python; it had never run, and is fixed.
- ``flow/eco.mk``: the clean-up step, the new settings in the stage's
  hash, ``ECO_MODE`` default ``swap_buffer``.

The run (commit b75ac80)
------------------------

Times from the run's log (UTC, 2026-12-26):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - Time and result
   * - ``synth``, ``base-final``
     - synthesis 468 s (to 22:25:44); the synthesized netlist's SHA-256
       without attributes equals the one that ``base/release-1.0/SHA256SUMS``
       lists; the ECO stage began at 22:33:39
   * - ECO session (``flow/eco.tcl``)
     - to 22:48:13: the same swaps (345), buffers (1,406) and changed nets
       (2,773) as run rtt_tile-13; 37 endpoints under 20 ps of setup, whose
       468 nets stay held
   * - route step (``flow/eco_route.py``)
     - 2,474 s: 1,840 nets over the new cells, 3 of them setup-critical and
       212 clock nets, which stay held; 4 nets without wires; 4,402 nets
       routed, 106,737 held (1,765,256 shapes); seven passes, 7,420, 1,123,
       645, 28, 4, 4 and 0 violations; clean in the router's reading
   * - copy step
     - 12 s: 4,402 wires (158,623 shapes), each equal to the routed one
   * - clean-up route (``flow/eco_cleanup.tcl``)
     - from 23:30:12: pin access, then the first pass; at 23:45 the kernel
       ended the router (anonymous memory 28.9 GB) while the experiment
       below held 21.9 GB; ``make signoff`` exit status 2 after 5,276 s

The out-of-memory kill is a fault of the session, not of the flow: the
experiment's process should have carried the out-of-memory priority that
the session's other experiments carried. The run's log and the kernel's
report are the sources of the figures above.

Experiments beside the run
--------------------------

Each ran on this machine from a work folder outside the checkout, on
databases of runs rtt_tile-12 (release 1.1), rtt_tile-13 and rtt_tile-14;
none changed a file of those runs.

The scripts are in ``rtt_tile-14/``: ``check_drc_box.tcl`` (the checker on
a box), ``marker_compare.py`` (a checker report against sign-off's list;
it stops on a line that it cannot read, which was seen once on a made-up
report) and ``full_route.tcl`` (experiment F). E1 ran
``flow/eco_cleanup.tcl``'s route with a fixed end of 20 passes.

**E1, the clean-up route on run rtt_tile-13's copied database.** The
detailed route of ``flow/eco_cleanup.tcl`` (12 threads, seed 42) on that
run's ``5_eco_spliced.odb``, from 21:54 UTC: pin access 7 min 53 s, then a
first pass of 42 min 20 s over the whole die (peak 37.4 GB) that reported
2,847 violations. It was stopped by hand in its second pass, at 22:46, to
free memory for the route step of rtt_tile-14. Its first pass and sign-off's
``routing`` check of that run's final layout, by kind (M2, M3, M4, M5):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Kind
     - E1, first pass
     - sign-off ``routing``, run rtt_tile-13
   * - end-of-line keep-out
     - 24, 12, 66, 18
     - 24, 12, 66, 18
   * - end-of-line spacing
     - 3, 3, 16, 3
     - 3, 3, 16, 3
   * - corner spacing
     - 0, 1, 1, 0
     - 286, 637, 39, 1
   * - metal spacing
     - 821, 300, 593, 177 (and M1 774, M6 29, M7 1)
     - 0, 0, 4, 1

The end-of-line counts agree exactly; the corner-spacing violations, which
the DRC deck also counts (M2.S.6, M3.S.6), are nearly all missing from the
router's reading. A pass with wires already in the database takes them as
fixed in its first three passes (the router's source), and its corner check
skips pairs of fixed shapes; its later passes visit only the regions of the
violations it found. So the clean-up route as written would have left most
of the corners, and the layout would have failed sign-off again. This is
read from the counts and the source, not from a finished clean-up.

**The router's checker.** Sign-off's ``routing`` check runs
``drt::check_drc`` of the same OpenROAD (its scripts in the sign-off output
folder of run rtt_tile-13), which this version has as a namespace command.
Run on a database as it stands, with the database's own 0.57 um cell grid:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Database and box
     - Time, peak memory
     - Markers
   * - rtt_tile-13 final, whole die, 12 threads
     - 337 s, 48.2 GB
     - 2,211: corner 1,040, end-of-line keep-out 862, end-of-line 86,
       metal spacing 192, minimum width 31; each of sign-off's 1,113 lies
       within 60 nm of one of them on its layer; sign-off's list leaves out
       the checker's false markers at its tile edges, and whether each of
       the other 1,091 is one was not checked
   * - release 1.1 final (run rtt_tile-12), whole die in four strips of
       42 um, 12 threads
     - 107 to 229 s a strip
     - 1,012: corner 81, end-of-line keep-out 671, end-of-line 60, metal
       spacing 172, minimum width 28; sign-off's ``routing`` passed this
       layout with none, so this is what the checker reports on a clean
       layout at the database's cell grid (markers on a strip's edge may
       be counted twice)
   * - rtt_tile-14 copied (every net regular), y 0 to 40 um, 2 threads
     - 328 s, 21.9 GB
     - 402: corner 152, end-of-line keep-out 180, end-of-line 24, metal
       spacing 43, minimum width 3
   * - rtt_tile-14 route step's scratch database (held nets special), the
       same box, 12 threads
     - 69 s, 21.6 GB
     - 39: end-of-line keep-out 28, end-of-line 3, metal spacing 8; no
       corner spacing

The last two rows are the cause of run rtt_tile-13's failure, measured: in
the route step's scratch database, where the held nets are special, the
checker applies neither corner spacing nor most of the end-of-line keep-out
between a new wire and a held one, so the route ended clean in its own
reading; with the same wires all regular, the same box holds 152 corner and
180 keep-out markers. In that box, the median distance from a corner marker
to the nearest other marker is 4.3 um (28 of 152 within 2 um), so the later
passes of a clean-up route, which visit only regions with violations, would
not reach most of them.

**F, the ECO's nets routed in the whole database.** The 4,402 nets of
rtt_tile-14's route step lost their wires in the ECO's legalized database,
every other net stayed regular with its wire, and the detailed router
routed them there (``rtt_tile-14/full_route.tcl``; 12 threads, at most 30
passes), from 23:55 UTC. Here the routed nets are not fixed, so the corner
check applies between them and the held wires. Global route 12 s (4,402
nets); pin access 6 min 22 s; first pass 39 min 50 s, 10,716 violations;
second pass 44 min 53 s, 2,066 (of them 774 metal-spacing markers on M1, as
many as E1's first pass found, which ``drt::check_drc`` does not report on
run rtt_tile-13's final database: it found 2 there). The third pass stopped
the router 9 minutes in, at 01:41, with DRT-1231 on three pins without an
access point (for example ``u_box_lanes.magnitude_a[134]$_DFF_P_/SE``),
the trap that ``signoff help closing`` (asap7, at 20,000 cells and more)
describes for an ECO's detailed route (the nets of such pins lose their
wires too and the route runs again). It wrote
no database, so neither the checker nor hold could be read on it, and
there was no time left in the session to run it again.

The hold margin: five attempts
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Attempt
     - Best figures
     - What limits it
   * - 1. Hold in the flow's stages (``RTT_EXTRA_HOLD=1``, run rtt_tile-11)
     - up to global routing only: 14.6 ps after its own rounds
     - a layout needs the flow's full detailed route (4 h 18 min here)
   * - 2. Threshold-voltage swaps on the routed layout (release 1.1)
     - 594 endpoints under 15 ps at FF, worst +0.90 ps
     - no slower flavour on RVT paths, no cell on direct links
   * - 3. Hold buffers with an incremental detailed route
       (``ECO_MODE=swap_route``, run rtt_tile-12)
     - 1,406 buffers routed globally; stopped in the detailed route
     - 45 min a pass over the whole die
   * - 4. Hold buffers routed with every other wire held
       (``ECO_MODE=swap_buffer``, run rtt_tile-13)
     - 34 endpoints under 15 ps at FF, worst +10.90 ps; none at SS; setup
       +4.25 ps; sign-off failed ``drc`` and ``routing``
     - the router's checker does not apply corner spacing and most
       end-of-line keep-out between new wires and special ones (measured
       here); rerouted clock nets delayed capturing clocks
   * - 5. The same with clock nets held and a clean-up route of the whole
       database (run rtt_tile-14), and experiment F (the nets routed in the
       whole database)
     - the held-wire route with clock nets held ended clean in 41 min; no
       final layout: the clean-up was ended by the kernel's memory limit,
       F by DRT-1231 in its third pass
     - the clean-up's first passes do not see the corner violations; F
       takes about 45 min a pass over the whole die, and its second pass
       left 2,066 violations

The layout of release 1.1 keeps 594 endpoints under 15 ps at FF in each
mode and 1 at SS (``rtt_tile-12/``); they stay listed with slack and cause
in the README.

What would come next (not run)
------------------------------

- F again, with the nets of pins that meet DRT-1231 losing their wires as
  ``flow/eco.tcl``'s retry list already does (the three pins above added),
  and with ``drt::check_drc`` run by strips on its result before the final
  stage, read against release 1.1's count (81 corner markers, 1,012 in
  all, on a layout that sign-off passes).
  Its route alone would take about 2.5 hours at this machine's pace, so
  a release run with it needs a session started on it.
- Why the router counts 774 metal-spacing markers on M1 that the checker
  does not report was not analysed; if they stay, a route in the whole
  database cannot end with the empty report that the flow requires.

Not run, and what is open
-------------------------

- The specification's 15 ps hold margin: unchanged from release 1.1 (594
  endpoints at FF in each mode, 1 at SS).
- Run rtt_tile-14 did not end; no layout, views or sign-off of it exist. The
  commit that lands this record sets ``ECO_MODE`` back to ``swap``.
- The clean-up route (``flow/eco_cleanup.tcl``) has not run to its end on
  any database; its limit above is read from E1's first pass and the
  router's source.
- The checker's strips were run on release 1.1's layout and on databases
  of runs rtt_tile-13 and rtt_tile-14, with the database's own cell grid;
  no strip was run with sign-off's tile sizes, so its edge markers are read
  only against release 1.1's count.
