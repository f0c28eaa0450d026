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
