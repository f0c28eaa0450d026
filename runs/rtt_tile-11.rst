Run rtt_tile-11: release 1.0's layout rebuilt, and why its hold readings differ
================================================================================

This run rebuilds the layout of release 1.0 to find why the project's own hold
readings disagreed with sign-off's, and where the hold margin is lost. It is
``make eco`` of commit 59882b2 in a checkout of its own, with an empty build
folder and the flow's twelve threads. Commit 59882b2 differs from commit
16d1926, which made run rtt_tile-10, only in documents, views and records, so
the layout is run rtt_tile-10's. The new scripts of this record
(``checks/sta_setup.tcl``, ``checks/hold_margin.tcl`` and the files in
``rtt_tile-11/``) were run from the main checkout on that layout.

The machine had 15 cores at 2.0 GHz. Every stage took longer than in run
rtt_tile-10 and came out the same, as far as the logs show: global routing
inserted the same 675 hold buffers to the same worst hold, and detailed
routing's first pass ended with the same 26,685 violations.

.. list-table::
   :header-rows: 1

   * - Stage
     - rtt_tile-10
     - rtt_tile-11
   * - Synthesis
     - 4 min 39 s
     - 7 min 24 s
   * - Floorplan
     - 1 min 11 s
     - 1 min 59 s
   * - Placement
     - 8 min 59 s
     - 15 min 44 s
   * - Clock tree
     - 10 min 50 s
     - 21 min 13 s
   * - Global routing with its repair
     - 16 min 38 s (repair 659 s)
     - about 30 min (repair 1,173 s)
   * - Detailed routing
     - 1 h 42 min 36 s, peak 38.2 GB
     - 4 h 18 min 0 s, peak 38.1 GB, the same violation counts in each
       pass (26,685, 3,669, 2,501, 75, 7, 7, 0)

Where the margin goes between global routing and sign-off
---------------------------------------------------------

``rtt_tile-11/grt_session.tcl`` loads the global-route database of this run
as the stage does (both corners, the stage's own SDC), routes it globally
again and lists every endpoint under 40 ps at FF (18,158 endpoints). Its
worst hold was -0.8 ps (``u_box_lanes.planes_s2[209]/SI``), although the
stage's repair had ended at 15.0 ps: the stage legalizes and routes
incrementally after its repair, and a fresh global route differs from the
stage's own, so this reading is an approximation of the stage's state.

Set against the 892 endpoints of run rtt_tile-10's list under the margin
(``rtt_tile-10/hold_margin_func.tsv``, release 1.0's script, which reads the
SDC before the SPEF), every one of them had lost slack since global routing:

.. list-table::
   :header-rows: 1

   * - Cause
     - Endpoints
     - Median change (ps)
     - Worst tenth (ps)
     - Largest loss (ps)
   * - Input port
     - 290
     - -11.0
     - -14.8
     - -36.9
   * - Register data path
     - 165
     - -7.6
     - -13.6
     - -16.8
   * - Scan link through buffers
     - 328
     - -3.5
     - -8.6
     - -19.8
   * - Scan link, flop to flop
     - 109
     - -1.4
     - -4.0
     - -11.0

The sample holds only endpoints that ended under the margin, so it shows
how far those fell, not the loss of a typical endpoint. Input ports lost the
most. Their budgets count from the register nearest the mean clock
arrival, and release 1.0's hold script chose that register before the
parasitics were read (section below).

Global-route hold pass
----------------------

``flow/grt_hold.tcl`` is the new post-global-route hook. Three trials ran on
this run's databases, with the flow's new 10 ps of input hold:

.. list-table::
   :header-rows: 1

   * - Trial
     - How
     - Result
   * - 20 ps, in the stage
     - the stage from the tree database, three threads, hook margin 20 ps
     - 5,086 endpoints under 20 ps after the stage's legalization, worst
       6.7 ps; stopped after 230 repair iterations and 244 buffers in about
       ten minutes, with the worst at 14.8 ps
   * - 15 ps, one round
     - ``rtt_tile-11/grt_hold_try.tcl``, global route again from the saved
       database
     - 786 endpoints under 15 ps, worst -9.5 ps, mostly ``ray_in`` and
       ``node_fill`` input registers; the repair reached 15.0 ps in 801 s,
       and after legalization and incremental routing the worst read 11.6 ps
   * - 15 ps, up to three rounds
     - the same, with the loop that the flow now has
     - rounds at -9.5, 11.6 and 13.9 ps; 15.0 ps at the end, in 1,018 s;
       setup on the estimates unchanged at -3.7 ps (TNS -14.8 ps)
   * - 15 ps, in the stage
     - the tree and global-route stages of commit 9847e7c from this run's
       placed database, four threads
     - the tree stage's repair as in run rtt_tile-10 (65 hold buffers, hold
       left at -18.0 ps for global routing); the global-route repair
       inserted 612 hold buffers to 15.0 ps (675 in run rtt_tile-10); after
       legalization the pass found 18 endpoints under 15 ps (worst 7.9 ps),
       and one round of 18 buffers read 14.6 ps in 244 s, where the pass
       stopped, since it then accepted 1 ps under the margin; setup on the
       estimates -1.5 ps (TNS -3.8 ps); the stage took 59 min 37 s

The buffer count of the first round is unclear from the log: the iteration
table counted more than 850 buffers before its column started again, and
the closing ``RSZ-0032`` line reports 245. The second and third rounds
inserted 24 and 1.

Why the hold readings differed
------------------------------

``rtt_tile-11/readings.sh`` read the final database of this run (release
1.0's layout before its ECO) in five ways at FF, ``func`` mode, each listing
its worst 3,000 or so endpoints: sign-off itself (``signoff run --only
parasitics,slack``), ``checks/hold_margin.tcl`` with sign-off's SPEF and with
the flow's, release 1.0's hold-margin script, and the ECO's session of
release 1.0 (both corners, the SDC before the SPEF) and of the main branch
(the SPEF first). The worst 100 endpoints side by side are in
``rtt_tile-11/hold_worst100.rst``.

.. list-table::
   :header-rows: 1

   * - Reading
     - Worst hold at FF (ps)
     - Endpoints under 15 ps
     - Below 0
   * - Sign-off (``hold_slack_func_FF``)
     - +0.855
     - not reported
     - 0
   * - One corner, sign-off's SPEF
     - +0.86
     - 834
     - 0
   * - One corner, the flow's SPEF
     - +0.86
     - 834
     - 0
   * - Release 1.0's hold script
     - -4.90
     - 1,097
     - 18
   * - Release 1.0's ECO session, fast corner
     - -3.53
     - 1,106
     - 7
   * - The main branch's ECO session, fast corner
     - +0.86
     - 834
     - 0

Sign-off's own report gave the same worst paths as the one-corner reading:
``u_box_lanes.types_mode[23]/D`` and ``types_mode[6]/D`` at 0.9 ps,
``child_base_mode[10]/SI`` at 1.5 ps (1.6 ps in the one-corner reading) and
``types_mode[12]/D`` at 1.8 ps.

The causes, from the lists:

- **Extraction.** The flow's SPEF and sign-off's read the same on every one
  of the 3,192 endpoints (largest difference 0.0 ps). Both run OpenRCX with
  the platform's rules, and the database already holds the via resistances
  that sign-off sets. The hand-off SPEF therefore needs no change.
- **Order of reading.** The SDC's port budgets count from the register
  nearest the mean clock arrival, which ``at_mean_arrival`` picks when the
  SDC is read. Release 1.0's hold script and ECO read the SDC before the
  SPEF, so the register was picked on unannotated wires
  (``u_traverse_ctrl.c16_bank_child_q[0]`` in the ECO's session, against
  ``u_traverse_ctrl.g_slot[1].trail_q[45]`` with the SPEF first). The input
  paths then read a median of 10.0 ps (ECO session) and 11.4 ps (hold
  script) less slack and the output paths 0.8 ps more; no other endpoint
  moved by more than 0.05 ps. The two input paths below 0 of run rtt_tile-10
  (``scan_in[14]``, ``ray_in_data[204]``) came from this, not from the SPEF.
- **Both corners in one session.** With the SPEF read first, the ECO's
  two-corner session agreed with the one-corner reading within 0.03 ps on
  every endpoint, although it picked another reference register
  (``g_slot[1].trail_q[26]``). The tile has no generated clock, which is
  where the sign-off command's notes place the mixing of corners.
- **Shift mode.** Release 1.0's hold script listed 41 endpoints under 15 ps
  in ``shift`` and 1,097 in ``func``. With SE held at 1 the kit's clock-gate
  fall arc has a condition that OpenSTA cannot meet, so every register behind
  a clock gate went untimed in its shift session; sign-off reads its own
  copy of the view without it. With the same change (``checks/sta_setup.tcl``)
  the shift reading equals func's: 834 endpoints, worst +0.86 ps, as
  sign-off's +0.855 ps in both modes.

By cause, the 834 endpoints under 15 ps at FF are 329 scan links through
cells, 198 SRAM inputs, 149 scan links from flop to flop, 104 register data
paths and 54 input ports. Release 1.0's script counted SRAM inputs as
register paths, since the macro test it used matched none.

A second look at the loss since global routing
----------------------------------------------

With the one-corner reading, the worst 3,192 endpoints set against the
global-route session (above) lost, by median and by the worst tenth: SRAM
inputs 6.8 and 12.6 ps, input ports 4.5 and 11.1 ps, register data paths 2.5
and 11.3 ps, scan links through cells 1.9 and 6.1 ps, flop-to-flop scan
links 0.7 and 1.9 ps. The flow's own mode now gives the inputs and the SRAM
inputs 10 ps more hold (commits 9847e7c and ca8622f), the two classes that
lose most. What that costs in buffers and setup through detailed routing has
not been measured. A 20 ps margin for every endpoint was too costly (above).

The main branch's ECO on this layout
------------------------------------

``rtt_tile-11/eco_try.sh`` ran the main branch's swap ECO (``flow/eco.tcl``
and ``flow/vt_swap.tcl`` of commit 78a3b9c) on this run's routed database and
read the result with ``make check-hold``::

    vt swap hold round 0: 1093 paths below 15.0 ps, 599 cells swapped slower, worst hold -0.6 ps
    eco hold: 817 cells swapped to a slower flavour, 78 of them launching and 260 capturing registers (757 tries undone); 717 endpoints still below the 15.0 ps margin, 1 below 0; worst hold -0.2 ps
    eco setup: setup 3.8 ps, worst hold -0.2 ps; 2 hold swaps taken back

The ECO's figures are in the flow's mode, where inputs carry the new 10 ps.
``make check-hold`` on its database, with the final stage's SPEF (the swaps
keep every wire):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Release 1.0's layout, before the ECO
     - After the main branch's ECO
   * - func, FF
     - 834 under 15 ps, worst +0.86 ps
     - 589 under 15 ps (326 scan links through cells, 107 flop to flop,
       75 SRAM inputs, 68 register paths, 13 input ports), worst +0.90 ps
   * - func, SS
     - worst +5.7 ps (sign-off)
     - 1 under 15 ps (an input port)
   * - shift, FF
     - 834 under 15 ps
     - 589 under 15 ps
   * - shift, SS
     - not read
     - 1 under 15 ps (an input port)

The first shift SS session of this check failed to read the SDC (``wrong #
args`` at line 126), because the file was being rewritten in the checkout
at that moment. It was run again alone and gave the row above.

The swaps reach about a third of the endpoints under the margin. The worst
endpoint, ``u_box_lanes.types_mode[23]/D`` at +0.90 ps with five cells
between its registers, did not move; why the swaps left it was not read
path by path. SS hold,
which release 1.0 left at +5.7 ps before its ECO, has one endpoint under the
margin after it.

Not run, and what is open
-------------------------

- The flow of the main branch has not been laid out through detailed
  routing. Its tree and global-route stages ran once, from this run's placed
  database (above); the SRAM-input margin (commit ca8622f) came after that
  trial and has not run in any stage.
- ``ECO_MODE=swap_route``, which buffers what the swaps leave and routes the
  changed nets again, has not run.
- The 589 endpoints under 15 ps after the new ECO are a reading of release
  1.0's layout, not of release 1.1's.
- Sign-off ran only its ``parasitics`` and ``slack`` groups in this run.
- Detailed routing took 4 h 18 min on this machine, against 1 h 43 min in
  run rtt_tile-10, with the same thread count and result. With the other
  stages, ``make signoff`` from an empty build folder is longer than six
  hours on a machine of this speed.

The released layout
-------------------

The same readings on this run's ECO database, which is release 1.0's
hand-off layout (the ECO's log gave the lines of run rtt_tile-10 again: 527
swaps, 831 endpoints under the margin in its own reading, worst -3.8 ps):

.. list-table::
   :header-rows: 1

   * - Reading
     - Worst hold at FF (ps)
     - Endpoints under 15 ps
     - Below 0
   * - Sign-off (``hold_slack_func_FF`` and ``_shift_FF``)
     - +0.855
     - not reported
     - 0
   * - One corner, sign-off's SPEF or the flow's, func or shift
     - +0.86
     - 635
     - 0
   * - Release 1.0's hold script, func
     - -1.6
     - 892 listed, as in run rtt_tile-10
     - 2
   * - Release 1.0's hold script, shift
     - +13.1
     - 17 listed, as in run rtt_tile-10
     - 0
   * - Release 1.0's ECO session, fast corner
     - -0.2
     - 826
     - 1
   * - The main branch's ECO session, fast corner
     - +0.86
     - 633
     - 0

The two SPEFs again read the same to 0.0 ps. The main branch's two-corner
ECO session came within 0.56 ps of the one-corner reading on every endpoint,
with the same worst. The two input paths of run rtt_tile-10 below 0 read
+9.3 ps (``scan_in[14]`` to ``u_ray_state_file.g_slot[11].node_field[6]/SI``)
and +9.8 ps (``ray_in_data[204]`` to ``u_ray_intake.ray_q[204]/D``) in the
right order. The 635 endpoints are 328 scan links through cells, 108 flop
to flop, 90 register data paths, 75 SRAM inputs and 34 input ports.

``.ci/run`` in a new clone of commit f32d618, with an empty build folder and
an empty ``HOME`` on this machine (15 cores, nothing else running), ended
with exit status 0 after 1,395 s. The global-placement gate, ``--early``
(``sdc``, ``constrained``, ``exceptions``, ``placement``) and the floorplan
check passed with the flow mode's new input and SRAM-input hold.
