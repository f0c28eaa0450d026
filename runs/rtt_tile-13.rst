Run rtt_tile-13: hold buffers routed with the rest of the layout held
======================================================================

This run was to lay out a release 1.1.1 that closes the specification's
15 ps hold margin with a routed buffer ECO. It is ``make signoff
HANDOFF_RUN=rtt_tile-13 SIGNOFF_RECORD=1`` of commit 69e1296 from an empty
build folder, on the machine of runs rtt_tile-11 and rtt_tile-12 (15 cores
at 2.0 GHz, 47 GB). The RTL, outline, floorplan, pins and power grid are
release 1.0's, and the layout starts, as release 1.1's did, from release
1.0's routed database (``base/release-1.0/``).

The ECO routed clean in the router's own reading and brought the endpoints
under the hold margin at FF from 594 to 34, but sign-off failed its layout
on ``drc`` and ``routing``: the new wires break corner-to-corner,
end-of-line and spacing rules against the wires that the route held. The
layout is therefore not released; release 1.1 (commit 58d6b28) stays the
latest release, and the commit that lands this record sets the ECO's default back to
release 1.1's swap mode.

What changed: the routed buffer ECO
-----------------------------------

Release 1.1's third attempt at the hold margin (``ECO_MODE=swap_route``, run
rtt_tile-12) placed 1,406 hold buffers and routed their nets globally, but
its incremental detailed route took 45 minutes a pass: each pass set up
every worker region of the die and could rip up any of the 110,000 nets. The
kit's notes (``signoff help closing``, ECOs) describe a route that sees only
the changed nets: the other nets are made special, with their shapes as
special wires, which the routers keep and route around. ``ECO_MODE=
swap_buffer``, now the default, does that:

#. ``flow/eco.tcl`` runs release 1.1's swaps, then the buffer repair of
   ``swap_route`` (to ``ECO_BUFFER_MARGIN`` = 16 ps, setup kept at 10 ps),
   legalizes the new cells with every other cell locked, removes the wires of
   the changed nets, and writes the database, its DEF, the changed nets, the
   new cells and the nets on paths with under 20 ps of setup slack
   (``ECO_SETUP_GUARD``).
#. ``flow/eco_route.py`` (route step) reads the DEF into a scratch database.
   It also routes again every net with an M1 or M2 shape, or a via from
   them, over a new cell, except the setup-critical ones, and any net that
   has pins and no wire. Every other routed net becomes special, its wires
   special wires of the same shapes. Global route, then detailed route of up
   to 20 passes; if violations are left, the held nets that they name are
   routed too in a new round (up to three).
#. ``flow/eco_route.py`` (copy step) copies each routed net's new wire into
   the ECO's database, by name, and compares every copy with the routed wire
   shape by shape and pin by pin. The other nets keep their wires exactly.
#. ``flow/eco_fill.tcl`` places the fill cells, connects the supplies and
   checks that every net is routed; the flow's final stage and GDS follow.

The copy step was tried first on release 1.0's routed database: with the
wires of every 40th net (2,742 nets) removed and copied back from the
original, the database's DEF equalled the original's byte for byte.

Trials before the run
---------------------

Each trial ran on release 1.1's base (work folders of this machine outside the checkout,
named here only as trials), beside other work; the times are wall times on
a shared machine.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Trial
     - Settings
     - Result
   * - A
     - every other net held; scratch database from the ``.odb``
     - ``openroad -python`` ignored ``-threads``: pin access ran on one
       thread and was stopped; the thread count is now set in the script.
       Again with 12 threads: DRT-0218 on held nets, whose global-route
       guides the database still held; the guides are now cleared. Again:
       pin access 3 min 44 s; passes left 2,253, 391, 241, 95, 84, 83 and 83
       violations, the first two at 9 to 11 min, the rest at about 1 min;
       stopped by hand, since held wires left nothing to move
   * - B
     - the nets over the new cells routed too (1,840 nets, 4,613 in all)
     - 8,094, 1,163, 602, 35, 3, 3, 0 violations; clean after 32 min 48 s of
       detailed route, then signal 11 in ``odb::dbITerm::setAccessPoint`` as
       the router wrote its access points back to the database (the kit's
       notes: "from the .odb it crashes")
   * - C
     - as B, the scratch database read from DEF (commit 8c83bfc)
     - 8,014, 1,077, 531, 33, 10, 8, 8, 0 violations, clean, 37 min 21 s of
       detailed route, 45 min 43 s in all; copy of 4,610 wires checked; the
       fill step then stopped on four nets without wires (FLW-0042)
   * - D
     - C, with those four nets copied too (their routes were in the scratch
       database)
     - fill and final stage passed; ``make check-hold``: 0 endpoints under
       15 ps at SS, 34 at FF in each mode (worst +10.90 ps); setup +4.25 ps
       at SS in ``func``, hold +24.86 ps at SS

The four nets of trial C had lost their wires in the ECO's hold repair
with their pins unchanged; the route step routed them because they had no
wire, but they were not on its list, so the copy left them out. Commit
69e1296 lists every net with pins and no wire, and lets a round run 20
passes, since trial C reached 0 only in its eighth (that commit's comment in
``flow/eco.mk`` gave the last counts as "33, 10, 8, 8, 0 in the last four";
they are the last five, and the comment is corrected since).

Why trial D left 34 endpoints under 15 ps
-----------------------------------------

The repair read every endpoint at 16 ps or more. ``checks/hold_margin.tcl``
on trial D's final database and the same script on release 1.0's (run
rtt_tile-10's layout, read with its own SPEF) give, for the 34 endpoints,
slack, data arrival and required time at FF in ``func``
(``rtt_tile-13/trial_d_ff_compare.tsv``): the required time, which is the
capturing register's clock arrival plus its hold time, rose by 0.7 to 5.6 ps
on 31 of them, while the data arrival moved by -3.6 to +3.7 ps. The capturing
clocks arrive later. 212 of the 1,840 nets routed again over the new cells
were clock nets (leaf nets of ``u_box_lanes.clk_s2``,
``u_leaf_handoff.g_entry[...].entry_clock``, ``u_traverse_ctrl`` slot clocks
and others), whose M1 and M2 shapes at their flops lay over a new buffer;
their new routes changed the arrival at their sinks, which the repair, reading
the old parasitics, could not see. The run below routes them again in the
same way, so it is expected to leave endpoints of the same kind. Holding the
clock nets (and the nets of paths near the hold margin) as the setup-critical
nets are held, or a second ECO round on the routed and extracted result, are
the next steps; neither has run.

The run (commit 69e1296)
------------------------

``make signoff HANDOFF_RUN=rtt_tile-13 SIGNOFF_RECORD=1`` from an empty build
folder, started at 18:30:34 UTC; its log is the source of the times below.
Two earlier starts were stopped by hand before their route's end: at commit
730d059 (17:00), once trial B showed the crash that its ``.odb`` scratch
database would meet, and at commit 8c83bfc (17:39), once trial C showed the
four nets that its copy would leave out.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - Time and result
   * - ``synth``
     - 411 s
   * - ``base-final``
     - 492 s; the netlist check and the SHA-256 of the unpacked database
       passed
   * - ECO session (``flow/eco.tcl``)
     - 18:45:37 to 18:59:47 (14 min 10 s): port balance as in release 1.1
       (822 port registers, 426.0 to 497.7 ps at SS to 440.8 to 488.0 ps);
       345 hold swaps, 589 endpoints left under 15 ps, worst +0.9 ps, setup
       +3.8 ps, 2 swaps taken back; then the buffer repair: 1,408 endpoints
       under 16 ps, 1,406 buffers, worst hold 16.0 ps and setup +3.8 ps on
       its reading; all 1,406 placed with every other cell locked; 2,773
       changed nets; 37 endpoints under 20 ps of setup, whose paths' 468 nets
       stay held
   * - route step, round 1 (``flow/eco_route.py``)
     - 2,604 s (43 min 24 s): 1,840 nets over the new cells, 3 of them on the
       setup-critical paths and so held; 4 nets without wires; 4,614 nets
       routed, 106,525 held (1,750,739 shapes); global route 5.5 s; pin access
       7 min 14 s; eight passes of detailed route, 8,014, 1,077, 531, 33, 10,
       8, 8 and 0 violations (13 min 9 s, 12 min 45 s, then 4 min 48 s for the
       other six), peak 31.1 GB; clean, so no second round
   * - copy step
     - 17 s: 4,614 wires (178,410 shapes), each equal to the routed one shape
       for shape and pin for pin; no block via to copy
   * - fill step, final stage, GDS
     - fill 23 s, all nets routed; the ECO stage ended at 19:51:23 (3,946 s
       in all)
   * - hand-off views
     - 19:51:23 to 19:55 or so, two groups of sessions side by side
   * - sign-off and the project's checks, side by side
     - 19:55:59 to 20:48:56, ``signoff run -j 12 --record`` with ``make
       checks`` beside it
   * - whole command
     - 8,302 s (2 h 18 min), exit status 2

The route step's lines and the counts of every pass equal trial C's and D's,
and ``make check-hold`` listed the same 34 endpoints at FF as trial D, with the
same slacks: at a fixed thread count the route repeats.

Sign-off's verdict, excerpted in ``rtt_tile-13/signoff-summary.txt``::

    SIGNOFF FAIL rtt_tile (not signed off): 27 passed; failed: routing, drc, rebuilt; not applicable: frozen, antenna, levels, record

- ``routing`` failed on the technology LEF's rules: 1,113 violations,
  corner spacing on M2 to M5 (286, 637, 39, 1), end-of-line keep-out (24,
  12, 66, 18), end-of-line spacing (3, 3, 16, 3) and metal spacing on M4 and
  M5 (4, 1); no short, no open (0 of 111,291 signal nets).
- ``drc`` failed on the kit's deck in the 89 of 442 windows that it read:
  336 judged violations, corner-to-corner spacing on M2 (M2.S.6, 91) and M3
  (M3.S.6, 231) and spacing on M4 (M4.S.2, 12) and M5 (M5.S.2, 2); release
  1.1 had none. ``rtt_tile-13/drc_markers.txt`` lists them. Read against
  the final database by ``rtt_tile-13/drc_marker_nets.py`` (nets within 30
  nm of each marker on its layer), 330 of the 336 markers touch a new wire
  and a held one, 2 only new wires, 2 only held wires and 2 one new wire.
- ``rebuilt`` failed on all five views, which are release 1.1's; the run
  was to lay out a release, whose commit would have committed its views.
- ``record`` wrote the run's figures (``rtt_tile-13/signoff-figures.csv``,
  the file that ``--record`` wrote as ``runs/signoff.csv``; that file keeps
  release 1.1's figures, since this layout is not released).

Every other check passed: setup +4.25 ps at SS in ``func`` (+138.5 ps at TT,
+196.4 ps at FF; release 1.1 +3.8 ps), hold +24.86 ps at SS, +20.57 ps at TT
and +10.90 ps at FF in both modes (release 1.1: +12.2 and +0.9 ps), LVS
clean, 110,594 placed cells (1,406 more), IR drop 1.03%, clock slew 36.5 ps
at TT, port skew 30.2 ps, power 54.4 mW, the bench, coverage, mutants, the
gate-level bench and the five faults of the project's checks.

``make checks`` (``build/checks-signoff.log``): scan shift passed (16 chains,
12,737 scan flops), the reset check passed for both resets, the floorplan
check passed, the port registers lie within 23.4 ps of the mean late arrival
465.6 ps at SS (``apb_clk``: 2.6 ps of 80.1 ps), the port table has every
port positive (least setup 23.6 ps, intake write at SS; least hold 14.5 ps,
intake write at FF, against 15.3 ps in release 1.1), and ``check-hold``
failed (next section). The target then printed ``checks: FAILED``.

Hold against the specification's 15 ps margin
---------------------------------------------

``make check-hold`` in the run (``build/checks-signoff/``; the lists are
``rtt_tile-13/hold_MODE_CORNER.tsv``, copied unchanged):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Mode and corner
     - Under 15 ps (release 1.1)
     - Worst (ps)
     - By cause (count, worst ps)
   * - ``func``, FF
     - 34 (594)
     - +10.90
     - scan links through cells 16 (10.90), register data paths 15 (12.33),
       scan links flop to flop 2 (12.85), SRAM input 1 (11.99); no input
       port
   * - ``shift``, FF
     - 34 (594)
     - +10.90
     - the same endpoints and causes as in ``func``
   * - ``func``, SS
     - 0 (1)
     - 15.0 or more
     - 
   * - ``shift``, SS
     - 0 (1)
     - 15.0 or more
     - 

Before the ECO's buffers (release 1.1's layout, run rtt_tile-12) the same
reading gave 594 endpoints at FF in each mode: register data paths 68, scan
links through cells 327, SRAM inputs 75, input ports 15, scan links flop to
flop 109. The buffers reached all of those kinds, input ports and flop-to-flop
scan links included; the 34 left are the ones that the repair had at 16 ps
or more and that the route then moved (previous section, trial D, whose list
equals this one), and 3 that the repair's reading left where they were
(``u_ray_intake.ray_q[260]/SI``, ``u_box_lanes.valid[4]/SI`` and
``u_box_lanes.planes_s2[91]/D``, under 15 ps in release 1.1 too, at 10.47,
13.15 and 14.65 ps; the first two lie on two of the four nets that the
repair left without wires; why the repair's reading put them at 16 ps or
more was not analysed).

The hold margin: four attempts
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
       (``ECO_MODE=swap_buffer``, this run)
     - 34 endpoints under 15 ps at FF in each mode, worst +10.90 ps; none at
       SS; setup +4.25 ps at SS; but sign-off failed the layout on ``drc`` and
       ``routing``
     - the router does not check corner-to-corner, end-of-line and some
       spacing rules between its new wires and the special wires that stand
       for the held ones (1,113 LEF-rule violations); and the nets routed again
       to make room around the new cells include 212 clock leaf nets, whose new wires delay the capturing clocks by up to
       5.6 ps, which the repair, reading the old parasitics, cannot see; and
       three endpoints that the repair's reading put at 16 ps or more

The 34 endpoints are listed with slack and cause in
``rtt_tile-13/hold_MODE_CORNER.tsv``. A detailed route of trial D's copied database, in which every net is
regular again (the router's own checks then apply between old and new
wires), was started at 20:44:58 UTC with 8 threads beside the end of the
run's sign-off and a marker script: by 21:25 it had done its pin access
and 40% of its first pass, with 1,377 violations reported, and it was
stopped there, so whether such a clean-up route converges, and how long it
takes, is not known. The next step, not run: hold the clock
nets in the route step as the setup-critical nets are held (a held clock net
that blocks the router is routed in the next round), and repair the result
again on its own extraction.

Not run, and what is open
-------------------------

- The specification's 15 ps hold margin: 34 endpoints at FF in each mode
  (above). ``make check-hold`` fails on them, so ``make signoff`` exits 2.
- A second round of the route step has not run: the first ended clean in
  the router's reading.
- The layout of this run is not released: sign-off failed it on ``drc`` and
  ``routing`` (and on ``rebuilt``, since no views of it were committed).
- ``make signoff BASE=flow`` and ``make base-check`` have not run at this
  commit.
- ``ECO_MODE=swap_route`` and ``ECO_MODE=route`` stay in ``flow/eco.tcl``
  and were not run at this commit.
