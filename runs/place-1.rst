Placement runs
==============

Run place-1 took the tile at ``RAYS`` = 16 through synthesis, floorplan,
scan-flop swap, power grid, global placement with scan stitching, resizing
and detailed placement (``make place``, four threads, fixed seed). It used the
RTL between commits b2be6d6 and f094259. Run place-20 was the same flow at
``RAYS`` = 20 on an earlier version of the lanes, and run place-0 at
``RAYS`` = 24 stopped at chain stitching.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-20
     - place-1
   * - standard cells placed (taps excluded)
     - 110,323
     - 105,685
   * - synthesized cells (macros included)
     - not recorded
     - 91,083
   * - core (um)
     - not recorded
     - 246.24 x 164.16, 50% starting utilization
   * - utilization after placement
     - 55.6%
     - 55.8%
   * - setup WNS / TNS
     - -293.4 ps / -158.7 ns
     - -387.4 ps / -214.4 ns
   * - setup violations
     - 1,163
     - 1,387
   * - hold WNS
     - -9.9 ps
     - -11.0 ps
   * - SLVT share of cells
     - not recorded
     - 10.2% (LVT 32.9%, RVT 56.8%)
   * - scan
     - not recorded
     - 12,488 flops in 16 chains (79 on apb_clk, 827 to 829 each on core_clk)

The worst path runs from the pass-valid register ``stage_valid[11]`` (merged by
synthesis with the lanes' own valid bit of the same stage) through three
buffers with a fan-out of about 70 into the lanes' plane-sum stage, and ends
at ``u_box_lanes.sum_a[388]`` after a ripple chain of ten majority cells::

    stage_valid[11]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)     64.03
    place44277/Y (BUFx2_ASAP7_75t_L)                        288.45
    _092199_/Y (AO221x1_ASAP7_75t_SL)                      1204.87
    u_box_lanes.sum_a[388]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  1273.06
    slack (VIOLATED)                                        -387.40

The cause is in the lanes: the group select (children 0 to 2 or 3 to 5) is
one register driving every plane unit, and the plane sums are ripple adders.
Standing alone before placement the lanes missed by up to 1,011 ps at RVT.
The fixes for the next run are a registered select copy for each axis, a
parallel-prefix adder for the plane sums, and moving the base placement one
cycle earlier, all inside the 18-cycle budget. LVT cells on the lanes alone
are not enough.

The floorplan check ``flow/check_floorplan.py`` fails on place-1: the pins
that the floorplan script placed by edge were moved again by the flow's I/O
placement step, so 449 pins lie on the north edge and the south order is
lost. The check found this, and the flow must keep the floorplan's pins.
``signoff run --early`` on the same database passed lock, placement (taps),
exceptions, constrained and sdc.

Run place-2 repeated place-1 with the pins fixed in the floorplan. The
floorplan check and ``signoff run --early`` then passed. It placed 105,941
cells (plus 5,162 taps) at WNS -324.7 ps and TNS -203.1 ns, with 0.12% of the
global-placement tiles over capacity. Its worst paths, all but the last four
inside the lanes:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Worst (ps)
   * - top ``stage_valid[*]``
     - ``u_box_lanes.sum_a[*]``
     - -325
   * - ``u_box_lanes.carry_row_m1``
     - ``base_high_m2``
     - -312
   * - ``u_box_lanes.sum_a``
     - ``entry_key_r``, ``exit_key_r``
     - -267
   * - ``u_box_lanes.survive_order``
     - stack SRAM ``ren_in``
     - -163
   * - ``u_leaf_handoff.lr_tmax``
     - register-file tmax clock-gate enable
     - -139
   * - node data SRAM ``rd_out``
     - ``u_leaf_handoff.available_q`` (credit count in C5)
     - -123
   * - port ``leaf_res_slot``
     - ``u_leaf_handoff.ev_leaf_error``
     - -37

The path from ``survive_order`` to the stack SRAM shows the cost of the
unregistered sort in C14.

Run place-3 (``make place`` on commit 22b5f5e) repeated this on the
committed flow: 105,637 cells placed, WNS -343.5 ps, TNS -205.0 ns, hold WNS
-9.5 ps, SLVT 10.3%, and ``flow/check_floorplan.py`` printed ``FLOORPLAN
CHECK PASSED``. Its picture is ``layout.png``.

A trial clock tree (``flow/cts.tcl``) was built once on an earlier snapshot
with the pins still misplaced. It took the 14 SRAM clock pins off before the
tree and hung them on leaves afterwards. After repair, setup WNS was -283 ps
and hold WNS -45 ps, with 16,029 hold buffers (5.1% more area), and the
core_clk skew was 344 ps, far above the 30 ps that port registers need. The
tree must be rebuilt on a design that meets setup before these figures mean
much.

Not run: routing, parasitics, IR drop, DRC and LVS. The power feed points in
the sign-off configuration still follow an earlier outline of 264.5 x 176.3
um and must be set again when the outline freezes.
