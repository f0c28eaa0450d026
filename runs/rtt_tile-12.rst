Run rtt_tile-12: release 1.1, release 1.0's layout with a routed hold ECO
===========================================================================

This run lays out release 1.1. It is ``make signoff HANDOFF_RUN=rtt_tile-12
SIGNOFF_RECORD=1`` of commit 1e53073 from an empty build folder, on a machine
of 15 cores at 2.0 GHz and 47 GB, the machine of run rtt_tile-11. The RTL,
outline, floorplan, pins and power grid are release 1.0's. An earlier start
of the same command at commit 6095963, with the routed buffer ECO, was
stopped in its detailed route (below), and the release takes the swap ECO.

What ``make signoff`` now does
------------------------------

Detailed routing of the tile took 1 h 43 min in run rtt_tile-10 and 4 h 18
min on this machine (run rtt_tile-11), and a ``make signoff`` from an empty
build folder took 7 h 2 min at commit 59882b2. Release 1.1 therefore starts
from release 1.0's routed database, which ``base/release-1.0/`` keeps as a
generated file (``xz``, 21.5 MB; ``base/release-1.0/README.rst``):

#. ``synth`` synthesizes the RTL as before.
#. ``base-final`` (``flow/base.mk``) checks that the synthesized netlist is the
   one that the base was laid out from (SHA-256 without the ``src``
   attributes, which name the checkout's folder), unpacks the base, checks
   its SHA-256 and runs the flow's final stage on it for the extraction that
   the ECO reads.
#. ``eco`` (``flow/eco.mk``, ``flow/eco.tcl``, ``ECO_MODE=swap``) balances
   the port registers by clock-buffer flavours and swaps the flavours of
   data cells and registers for hold, keeping every wire, then runs the final
   stage and the GDS. ``ECO_MODE=swap_route`` also buffers what the swaps
   leave to ``ECO_BUFFER_MARGIN`` = 16 ps, places the buffers with every
   other cell locked and routes their nets again; the release could not use
   it (below).
#. the hand-off views, then the sign-off command and the project's checks side
   by side, as before; ``make checks`` now includes ``check-hold``.

``make signoff BASE=flow`` runs every stage from the RTL instead. With
``RTT_EXTRA_HOLD`` unset the stages are release 1.0's, so they lay out the
base again; that has not been run at this commit.

Trials before the run
---------------------

Each trial ran the main branch's ECO on the base, on this machine, before
or beside the run; the release run was started again from an empty build
folder after each change that they led to.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Trial
     - Settings
     - Result
   * - 1
     - buffer margin 18 ps, the flow mode's extra input and SRAM hold on
     - the swaps left 1,143 endpoints under 15 ps (worst -4.7 ps, SRAM
       inputs); the repair found 3,898 under 18 ps and reached 18.0 ps with
       about 3,700 buffers; detailed placement with the old cells locked
       failed on 9 of them (DPL-0036), and the ECO stopped after 20 min
   * - 2
     - margin 18 ps, no extra hold, setup kept at 10 ps (commit 14c0edd)
     - 358 swaps, 589 endpoints under 15 ps after them (worst +0.9 ps); the
       repair found 3,229 under 18 ps and reached 18.0 ps with 3,104 buffers,
       setup +3.8 ps on its reading; all placed with the others locked; the
       incremental global route of their 6,137 nets stopped with GRT-0116
   * - 3
     - margin 16 ps (commit 15e4f95)
     - 1,408 endpoints, 1,406 buffers, 16.0 ps, setup +3.8 ps; 2,772 nets,
       global route without overflow; the detailed route's pin access took
       9 min, and 2.5 min into its first pass it reported DRT-1231 on
       ``u_node_cache.u_line_state.g_group[9].g_set[5].g_way[0].state[1]$_SDFFE_PP0P_/SE``
       and went on (20% of the pass after 9 min, 32 GB); stopped by hand
   * - 4
     - commit 279b2a5
     - stopped as its detailed route began: ``tee`` passed the route's
       arguments unsubstituted (fixed in 6095963)
   * - 5
     - commit 6095963, beside the run until the run's detailed route began
     - the listed pin's net routed again; no DRT-1231 in the first 20% of the
       first pass; stopped by hand to leave the memory to the run

The flop of trial 3's pin kept its master and place, no new cell lay within
2 um of it after legalization (read from the repaired database with the
legalization repeated), and its scan-enable net kept its wires, so the ECO
had changed nothing around it; the kit's notes report the same on another
design. Commit 279b2a5 lists the pin in ``flow/eco_retry_pins.txt``, whose
nets the ECO routes again from the start, and routes again in the session
the nets of any further pin that the detailed route names.

The first start of the release run, at commit 7677204, stopped at the
netlist check of ``base-final``: the netlist differed from the base's only in
its ``src`` attributes, which name the checkout's folder. The check now
compares the netlists without attributes; it was seen to fail on that
input. The starts at commits d9a5783, 14c0edd, 40b4a4a and 15e4f95 were
stopped by hand before their ECO routed, to take in the changes above.

The routed buffer ECO (commit 6095963)
--------------------------------------

The start at commit 6095963 (``ECO_MODE=swap_route``) ran as trial 5 did,
with the machine to itself from its detailed route on. Its stage times and
the ECO's own lines:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - ``synth``
     - 499 s
   * - ``base-final``
     - 507 s; the netlist check passed and the unpacked database matched its
       SHA-256
   * - ECO: port balance
     - 822 port registers from 426.0 to 497.7 ps at SS (mean 464.5 ps) to
       440.8 to 488.0 ps (mean 464.7 ps), 7 clock buffers made faster and 6
       slower, as release 1.0's ECO did
   * - ECO: hold swaps
     - 345 cells made slower (76 launching and 81 capturing registers),
       725 tries undone for setup or for the register's own input hold;
       589 endpoints left under 15 ps in the flow mode's reading, none below
       0, worst +0.9 ps; 358 swaps in all, SLVT 11,666 of 108,798 cells
   * - ECO: hold buffers
     - 1,408 endpoints under 16 ps; 1,406 buffers, worst hold 16.0 ps and
       setup +3.8 ps on the repair's reading, in which the changed nets have
       no wires; 8 min
   * - ECO: placement and global route
     - every buffer placed with the other cells locked; 2,773 nets (one of
       them the listed pin's) routed globally again, without overflow
   * - ECO: detailed route
     - pin access 8 min 48 s; first pass 45 min 24 s, 3,708 violations,
       peak 40.3 GB; the second pass reached 20% in about 12 min, at the
       first pass's pace; stopped by hand at 12:16 UTC

Each pass of the detailed route visits every worker region of the die,
whether or not it holds a changed net, so on this tile a pass costs the same
for 2,773 nets as for 110,000, and the passes of the first three iterations
keep every unchanged net in place. Run rtt_tile-11's full detailed route
needed seven passes. At this pace the ECO would have ended after the
session, with no time for the final stage and sign-off, so the release run
was started again at commit 1e53073 with the swap ECO, whose layout changes
no wire.

The release run (commit 1e53073)
--------------------------------

``make signoff HANDOFF_RUN=rtt_tile-12 SIGNOFF_RECORD=1`` from an empty build
folder, started at 12:19:08 UTC; its log is the source of the times below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - Time and result
   * - ``synth``
     - 417 s
   * - ``base-final``
     - 577 s; the netlist check and the SHA-256 of the unpacked database
       passed
   * - ``eco``, swap mode, with the final stage and GDS
     - 1,130 s; the ECO's lines were trial 5's (port balance, 345 hold swaps,
       589 endpoints under 15 ps in its own reading, worst +0.9 ps, setup
       +3.8 ps, 358 swaps in all, SLVT 11,666 of 108,798 cells); no wire
       changed
   * - hand-off views
     - 4 min 16 s, two groups of sessions side by side
   * - sign-off and the project's checks, side by side
     - 61 min 10 s, ``signoff run -j 12 --record`` with ``make checks`` beside it
   * - whole command
     - 6,061 s (1 h 41 min), exit status 2

Sign-off's verdict, excerpted in ``rtt_tile-12/signoff-summary.txt``::

    SIGNOFF FAIL rtt_tile (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record

``rebuilt`` failed on all five views, which were still release 1.0's (the
LEF and SDC differ in their first lines, the Liberty files in 1,448 entries
each, the swapped cells' delays); ``record`` wrote ``runs/signoff.csv``
(16 figures) and compared nothing. Every other check passed: setup +3.8 ps
at SS (+140.8 ps at TT, +197.3 ps at FF), hold +12.2 ps at SS and +0.9 ps at
FF in both modes, DRC 0 and LVS clean, IR drop 1.02% on VDD and 0.99% on
VSS, clock slew 36.9 ps at TT, port skew 30.6 ps, power 54.3 mW, the bench,
coverage (99.84% of lines), mutants (26 of 30, control 20 of 20), the
gate-level bench and the five faults of the project's checks. The figures
recorded in ``runs/signoff.csv`` equal run rtt_tile-10's but hold at FF
(+0.899 ps against +0.855 ps) and power (54.335 against 54.333 mW).

``make checks`` (``build/checks-signoff.log``): scan shift passed (16 chains,
longest 845 flops), the reset check passed, the floorplan check passed (SLVT
11,666 of 109,188 cells, 10.7%), the port registers lie within 23.9 ps of
the mean late arrival 464.7 ps at SS, the port table has every port
positive (least setup 23.2 ps, intake write at SS; least hold 15.3 ps,
result write at FF), and ``check-hold`` failed (next section). The target
then printed ``checks: FAILED``.

``runs/signoff.csv`` had been cut to its first four lines by commit 40b4a4a
of this session: ``make -n signoff ... SIGNOFF_RECORD=1``, run to print the
command, executed the recipe line that holds ``$(MAKE)``, as make does under
``-n``, and with it ``signoff run --record`` on an empty build folder. The
run's ``--record`` wrote the whole file again. The same happened with ``make
-n eco`` during the start at 279b2a5, which was discarded; no ``make -n`` ran
during the release run.

Hold, as each reading gives it
------------------------------

``rtt_tile-12/readings.sh`` read the final database at FF in ``func`` in
three ways, each listing its worst 3,192 endpoints: ``checks/hold_margin.tcl``
with one corner loaded and the hand-off SPEF (the flow's extraction), the
same with sign-off's own extraction of this run
(``build/signoff/rtt_tile/parasitics/FF.spef``), and the ECO's session, both
corners loaded with the parasitics read first
(``rtt_tile-11/eco_session.tcl``). The worst 100 side by side are in
``rtt_tile-12/hold_worst100.rst``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Reading
     - Worst hold at FF (ps)
     - Endpoints under 15 ps
     - Largest difference from the hand-off SPEF's reading (ps)
   * - Sign-off (``hold_slack``, both modes)
     - +0.899 (``hold_slack_func_FF`` and ``hold_slack_shift_FF``)
     - not reported
     - 
   * - One corner, hand-off SPEF
     - +0.90
     - 594
     - 
   * - One corner, sign-off's extraction
     - +0.90
     - 594
     - 0.0 on all 3,192
   * - ECO session, both corners
     - +0.90
     - 589
     - 0.56 (input paths; 61 of 3,182 endpoints differ by more than
       0.05 ps)

The ECO's session picks another reference register for the port budgets
(``u_traverse_ctrl.g_slot[1].trail_q[26]``) than the one-corner sessions,
so its input paths read up to 0.56 ps more hold; every other endpoint agrees
within 0.05 ps. The three readings and sign-off's agree within 1 ps on the
worst hold, as the issue asks, and the hand-off SPEF reads as sign-off's
extraction to the picosecond.

``make check-hold`` in the run (``build/checks-signoff/``), every endpoint
under the specification's 15 ps:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Mode and corner
     - Under 15 ps
     - Worst (ps)
     - By cause (count, worst ps)
   * - ``func``, FF
     - 594
     - +0.90
     - register data paths 68 (0.90), scan links through cells 327 (1.59),
       SRAM inputs 75 (5.26), input ports 15 (9.25), scan links flop to
       flop 109 (10.14)
   * - ``shift``, FF
     - 594
     - +0.90
     - the same endpoints and causes as in ``func``, with one slack 0.01 ps
       apart
   * - ``func``, SS
     - 1
     - +12.21
     - ``scan_in[14]`` to ``u_ray_state_file.g_slot[11].node_field[6]/SI``,
       no cell between
   * - ``shift``, SS
     - 1
     - +12.21
     - the same path

The lists are ``rtt_tile-12/hold_MODE_CORNER.tsv``, copied from the run.
Release 1.0's layout, read the same way, had 635 endpoints under the margin
at FF in each mode after its ECO and 834 before it (run rtt_tile-11). This
ECO, on the same routed database, leaves 594 and the same worst path.

The hold margin: three attempts
-------------------------------

The specification's 15 ps margin is not met. Three attempts were made and
recorded; the endpoints that they leave under it are listed in
``rtt_tile-12/hold_MODE_CORNER.tsv`` with slack and cause.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Attempt
     - Best figures
     - What limits it
   * - 1. Hold in the flow's stages: 10 ps more hold on inputs and SRAM
       inputs and a hold pass after global routing (``RTT_EXTRA_HOLD=1``,
       run rtt_tile-11)
     - tried up to global routing only: 612 buffers to 15.0 ps, 18
       endpoints under the margin after legalization, 14.6 ps after one more
       round; setup -1.5 ps on the global-route estimates
     - a layout with it needs the flow's full detailed route, 4 h 18 min on
       this machine, and a new sign-off; no session could lay it out and
       sign it off
   * - 2. Threshold-voltage swaps on the routed layout, launching and
       capturing registers included (``ECO_MODE=swap``, this release)
     - 594 endpoints under 15 ps at FF in each mode (635 in release 1.0),
       worst +0.90 ps; 1 at SS (+12.21 ps); setup +3.8 ps kept
     - a path whose cells are all RVT already has no slower flavour (the
       worst path: four hold buffers and an inverter, all RVT, between two
       LVT registers whose swaps the ECO refused, with 815 ps of setup
       slack); a flop-to-flop scan link or an input port wired straight to
       a register has no cell to slow; a swap must keep 10 ps of setup
   * - 3. Hold buffers on the routed layout, routed incrementally
       (``ECO_MODE=swap_route``, the first start of this run)
     - 1,406 buffers to 16.0 ps on the repair's reading, placed and routed
       globally without overflow; the detailed route had 3,708 violations
       after its first pass and was stopped in its second
     - each pass of the detailed route takes 45 min on this tile, however
       few nets changed, and the full route needed seven

Not run, and what is open
-------------------------

- The specification's 15 ps hold margin (above): 594 endpoints at FF in each
  mode and 1 at SS, listed in ``rtt_tile-12/``.
- The ECO's own handling of a pin without an access point in the session
  (``flow/eco.tcl``, up to four detailed routes) has not run: in trial 5 and
  the run's routed start, the listed pin was the only one, and no further
  DRT-1231 came in the passes that ran. ``flow/eco.mk``'s restart of the
  ECO with the named pins is the same as in release 1.0.
- ``make signoff BASE=flow`` (every stage from the RTL) and ``make
  base-check`` have not run at this commit; the base's generator is
  release 1.0's flow, laid out in run rtt_tile-11.
- ``RTT_EXTRA_HOLD=1`` has run only up to global routing (run rtt_tile-11).
