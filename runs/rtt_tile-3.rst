Run rtt_tile-3: the frozen RTL from a clean checkout, stopped in the tree stage
===============================================================================

This run was the first ``make signoff`` from a clean checkout: commit d7f1230
(the RTL of d0db54e, the flow of rtt_tile-2 on twelve threads), seed 42, from
an empty build folder. It stopped in the clock tree stage. Its build folder
was cleared for run rtt_tile-4 before its logs were copied, so the figures
below are the lines read from its logs while it ran; nothing else of it is
kept.

What it reached
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - What was read
   * - synth
     - 514 s
     -
   * - floorplan
     - 120 s
     -
   * - place
     - 944 s (rtt_tile-2: 819 s on eight threads)
     - ``place check`` clean
   * - cts
     - stopped after 23 min 25 s
     - see below

The tree stage's hook (``flow/cts.tcl`` of d7f1230):

- Port registers after the tree: 447.0 to 531.5 ps, median 506.4 ps. The
  balance lifted 60 registers past their leaf buffer and put 22 delay
  buffers ahead of early groups, which left 495.1 to 582.9 ps: the delay
  buffers overshot by up to 50 ps over the highest arrival before the step.
- Setup repair started at -208.3 ps with 1,311 violating endpoints, led by
  the clock-gate ``SE`` pins on ``scan_en``, and ended at -61.3 ps with 461
  (worst ``u_box_lanes.u_gate_s1.g_x5.u_icg/SE``).
- Hold repair found 9,231 endpoints, inserted 16,335 buffers (+5.5% area) and
  ended at -76.2 ps on ``u_leaf_handoff.lr_tmax[29]$_DFF_P_/SI``
  (RSZ-0064), a scan link between registers on differently balanced
  branches.
- ``detailed_placement`` then stopped the stage with DPL-0036: many hold
  buffers found no free site within the default search of 500 sites and 100
  rows.

Trial of the next flow on its placement
---------------------------------------

Its ``3_place.odb`` was given to the tree stage and global routing in a
scratch folder outside the checkout (three threads, without make) with the
flow of c0fc645: the
balance shared with the routed-database ECO (``flow/port_balance.tcl``: no
pin moves, an overshooting delay buffer is taken out again, late groups on a
smaller leaf buffer get it sized up), ``scan_en`` setup not timed in the
flow, and lighter M2 and M3 at global routing. Read from its tree stage log:

- Balance: 447.0 to 531.5 ps, mean 498.1 ps, to 488.3 to 531.5 ps, mean
  506.0 ps (8 leaf buffers sized up, 16 delay buffers of which 1 was taken
  out again).
- Setup repair: 474 endpoints at the start (-172.2 ps), +0.047 ps and none
  failing at the end.
- Hold repair: 9,315 endpoints, -24.3 ps left on
  ``u_box_lanes.value_up_m2[22]$_SDFF_PP0_/SI`` (RSZ-0064), +5.0% area. The
  log's count of inserted buffers reads 1,335, which does not agree with its
  11,740 iterations and the area; the real count was not read.
- ``detailed_placement`` stopped with DPL-0036 on one hold buffer, so
  global routing did not start.

What it decided
---------------

- The tree stage takes the shared balance (commit c0fc645) and legalizes
  with a wider search (3,000 sites, 600 rows) when the default one fails
  (2fb4f6d); the global route stage's legalizations get the same retry
  (3d9aec8). Neither retry ran in a stage before run rtt_tile-4.
- ``scan_en`` setup is left to sign-off's shift mode in the flow's SDC, since
  timing its 12,700-pin tree at the core period led the tree stage's setup
  repair.
- Run rtt_tile-4 starts again from an empty build folder.
