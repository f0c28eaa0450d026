Runs of rtt_tile
================

Every run that decided something is listed here, failed ones too. Timing
figures are at the slow corner (SS, 0.63 V, 100 C) with 28 ps setup
uncertainty and ideal clocks before the clock tree. SRAM timing rests on the
kit's typical-only macro views, so every figure that involves a macro pin is
an estimate. The Overflow column is global routing's. The DRC column is
sign-off's count of judged violations.

.. list-table::
   :header-rows: 1

   * - Run
     - RAYS
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Cells
     - Record
   * - synth-trial
     - 24 and 16
     - Yosys mapping only
     - not timed
     -
     -
     -
     -
     - 12,605 and 11,161
     - 109,394 and 98,328
     - ``synth-trial.rst``
   * - place-0
     - 24
     - global placement, stopped
     - not reached
     -
     -
     -
     -
     - not reached
     - not reached
     - ``place-1.rst``
   * - place-20
     - 20
     - detailed placement
     - -293.4
     - -158.7
     - -9.9
     - not routed
     - not routed
     - 14,087
     - 110,323
     - ``place-1.rst``
   * - place-1
     - 16
     - detailed placement
     - -387.4
     - -214.4
     - -11.0
     - not routed
     - not routed
     - 14,078
     - 105,685
     - ``place-1.rst``

   * - place-2
     - 16
     - detailed placement, pins held
     - -324.7
     - -203.1
     - not recorded
     - 0.12% of tiles in global placement
     - not routed
     - 11,757 after synthesis
     - 105,941
     - ``place-1.rst``
   * - place-3
     - 16
     - detailed placement, pins held
     - -343.5
     - -205.0
     - -9.5
     - not routed
     - not routed
     - not recorded
     - 105,637
     - ``place-1.rst``
   * - cts-trial
     - 16
     - clock tree and repair
     - -283
     - not recorded
     - -45
     - not routed
     - not routed
     - +5.1% from 16,029 hold buffers
     - not recorded
     - ``place-1.rst``
   * - lanes-base
     - lanes alone
     - Yosys and ABC mapping
     - -176.9 register to register
     - -83.0 register to register
     - not run
     - not placed
     - not routed
     - 6,339
     - 52,541
     - ``lanes-1.rst``
   * - lanes-r6
     - lanes alone
     - Yosys and ABC mapping
     - +181.8 register to register
     - 0
     - not run
     - not placed
     - not routed
     - 6,141
     - 50,338
     - ``lanes-1.rst``
   * - lanes-r6-place
     - lanes alone
     - detailed placement
     - +42.6 register to register
     - 0
     - not run
     - not routed
     - not routed
     - 6,126
     - 49,426
     - ``lanes-1.rst``
   * - ctrl-synth-0
     - 16
     - Yosys mapping, timed unplaced
     - -217.9
     - -123.2
     - not timed
     - not placed
     - not placed
     - 11,757
     - 91,083
     - ``ctrl-synth.rst``
   * - ctrl-synth-1
     - 16
     - Yosys mapping, timed unplaced
     - -198.3
     - -95.8
     - not timed
     - not placed
     - not placed
     - 11,786
     - 91,126
     - ``ctrl-synth.rst``
   * - ctrl-synth-2
     - 16
     - Yosys mapping, timed unplaced
     - -190.1
     - -91.2
     - not timed
     - not placed
     - not placed
     - 11,871
     - 91,959
     - ``ctrl-synth.rst``
   * - ctrl-synth-3
     - 16
     - Yosys mapping, timed unplaced
     - -216.0
     - -102.9
     - not timed
     - not placed
     - not placed
     - 11,999
     - 93,120
     - ``ctrl-synth.rst``
   * - ctrl-synth-4
     - 16
     - Yosys mapping, timed unplaced
     - -221.5
     - -102.7
     - not timed
     - not placed
     - not placed
     - 11,957
     - 92,654
     - ``ctrl-synth.rst``
   * - rtt_tile-1
     - 16
     - global routing; detailed routing stopped
     - -399.0 after the tree (setup repair held off)
     - not recorded
     - -104.3 after the tree
     - 0
     - not routed
     - not recorded
     - 105,637 placed, +13,764 hold buffers
     - ``rtt_tile-1.rst``
   * - rtt_tile-2 placed
     - 16
     - detailed placement
     - -26.8
     - -0.24
     - -1.6
     - not routed
     - not routed
     - 11,578.9 after synthesis
     - 88,445
     - ``rtt_tile-2.rst``
   * - rtt_tile-2 routed globally
     - 16
     - global routing (detailed routing running at landing)
     - -9.4 at SS, func
     - -0.016 at SS, func
     - -3.9 at FF, func
     - 0
     - not yet
     - not recorded
     - 109,806
     - ``rtt_tile-2.rst``
   * - rtt_tile-3
     - 16
     - clock tree stage, stopped on DPL-0036
     - -61.3 after the tree's repair (scan_en on clock-gate SE pins)
     - not recorded
     - -76.2 after the tree's repair
     - not routed
     - not routed
     - not recorded
     - not recorded (16,335 hold buffers)
     - ``rtt_tile-3.rst``
   * - rtt_tile-4 routed globally
     - 16
     - detailed routing (0 router violations); final stage running at landing
     - -1.79 at SS, func
     - -0.005 at SS, func
     - +9.17 at FF, func
     - 0
     - router 0; sign-off not yet
     - 19,861 with the SRAMs, after synthesis
     - 108,510
     - ``rtt_tile-4.rst``

   * - rtt_tile-5
     - 16
     - ``make signoff`` to its verdict: SIGNOFF FAIL (stale pending rows;
       open: ir, slack in shift, clocks, electrical, rtl, record)
     - +1.7 at SS, func (sign-off)
     - 0
     - +1.5 at FF, func; -324.6 at SS, shift (crossings)
     - 0
     - 0 judged (41,788 markers in stock-block rules)
     - 14,337 placed cells
     - 108,906
     - ``rtt_tile-5.rst``

   * - rtt_tile-6
     - 16
     - ``make signoff`` to its verdict: SIGNOFF FAIL (two pins 0.1 ps over
       the slew limit, unlisted); a second whole ``signoff run`` with them
       listed: SIGNOFF OPEN (open: ir, clocks slew, electrical, rtl, record)
     - +6.4 at SS, func (sign-off)
     - 0
     - +5.1 at FF, func and shift
     - 0
     - 0 judged
     - 14,349 placed cells
     - 109,070
     - ``rtt_tile-6.rst``
   * - rtt_tile-7
     - 16
     - ``make signoff`` from a clean checkout to its verdict: SIGNOFF OPEN
       (open and listed: ir, clocks slew, rtl)
     - +6.4 at SS, func (sign-off)
     - 0
     - +5.1 at FF, func and shift
     - 0
     - 0 judged
     - 14,349 placed cells
     - 109,070
     - ``rtt_tile-7.rst``
   * - rtt_tile-8
     - 16
     - ``make signoff`` to its verdict, sign-off step run with ``--record``:
       SIGNOFF FAIL (slack, goals, faults); rtl, ir and clock slew pass
     - -13.3 at SS, func (sign-off), one endpoint
     - -0.013
     - +3.1 at FF, func and shift
     - 0
     - 0 judged
     - 14,503.5
     - 110,629
     - ``rtt_tile-8.rst``
   * - rtt_tile-9
     - 16
     - routing, final stage, ECO and hand-off views; no verdict (the
       machine stopped during its sign-off step and its build was lost)
     - +3.8 at SS (ECO's own reading)
     - not recorded
     - -3.8 at SS (ECO's own reading), one endpoint
     - 0
     - router 0; sign-off not reached
     - not recorded
     - 108,798
     - ``rtt_tile-9.rst``
   * - rtt_tile-10
     - 16
     - ``make signoff`` of commit 16d1926 from an empty build folder, its
       sign-off step run with ``--record``: SIGNOFF FAIL only on the stale
       pending rows of rtt_tile-8 and on the views that named rtt_tile-9;
       every measured item passed, and every project check
     - +3.8 at SS, func (sign-off)
     - 0
     - +0.9 at FF, func and shift
     - 0
     - 0 judged
     - 14,400.4
     - 109,188
     - ``rtt_tile-10.rst``
   * - rtt_tile-11
     - 16
     - ``make eco`` of commit 59882b2 from an empty build folder, release
       1.0's layout rebuilt; sign-off's parasitics and slack only, for the
       hold readings
     - +3.8 at SS, func (sign-off, before the ECO)
     - 0
     - +0.9 at FF, func and shift (sign-off, before the ECO)
     - 0
     - not run
     - as rtt_tile-10
     - as rtt_tile-10
     - ``rtt_tile-11.rst``
   * - release-1.0
     - 16
     - ``make signoff HANDOFF_RUN=rtt_tile-10`` in a clean checkout of
       commit 1c4e742 on rtt_tile-10's build folder, and ``--release``:
       SIGNOFF PASS in both, every project check passed
     - +3.8 at SS, func (sign-off)
     - 0
     - +0.9 at FF, func and shift
     - 0
     - 0 judged
     - 14,400.4
     - 109,188
     - ``release-1.0.rst``
   * - rtt_tile-12
     - 16
     - ``make signoff HANDOFF_RUN=rtt_tile-12 SIGNOFF_RECORD=1`` of commit
       1e53073 from an empty build folder: release 1.0's routed database
       with the swap ECO, views, sign-off and project checks; an earlier
       start with the routed buffer ECO was stopped in its detailed route
     - +3.8 at SS, func (sign-off)
     - 0
     - +0.9 at FF, func and shift (sign-off); 594 endpoints under the 15 ps margin at FF
     - 0 (base)
     - 0 judged
     - 14,400.4
     - 109,188
     - ``rtt_tile-12.rst``
   * - release-1.1
     - 16
     - ``make signoff HANDOFF_RUN=rtt_tile-12`` at commit 58d6b28 on
       rtt_tile-12's build folder: SIGNOFF PASS, every project check passed
       but ``check-hold``; ``.ci/run`` of the same commit beside it, exit 0
     - +3.8 at SS, func (sign-off)
     - 0
     - +0.9 at FF, func and shift
     - 0 (base)
     - 0 judged
     - 14,400.4
     - 109,188
     - ``release-1.1.rst``
   * - rtt_tile-13
     - 16
     - ``make signoff HANDOFF_RUN=rtt_tile-13 SIGNOFF_RECORD=1`` of commit
       69e1296 from an empty build folder: release 1.1's swaps plus 1,406
       hold buffers routed with every other wire held
       (``ECO_MODE=swap_buffer``); sign-off failed it on ``drc``,
       ``routing`` and ``rebuilt``, so it is not released
     - +4.25 at SS, func (sign-off)
     - 0
     - +10.9 at FF, func and shift (sign-off); 34 endpoints under the 15 ps margin at FF
     - 0 (route step)
     - 336 judged (89 of 442 windows); 1,113 LEF-rule violations in ``routing``
     - 14,502.9
     - 110,594
     - ``rtt_tile-13.rst``
   * - rtt_tile-14
     - 16
     - ``make signoff HANDOFF_RUN=rtt_tile-14 SIGNOFF_RECORD=1`` of commit
       b75ac80 from an empty build folder: rtt_tile-13's ECO with clock nets
       held and a clean-up route of the whole database; ended in that route
       by the machine's memory limit (an experiment beside it), no layout
     - not reached
     -
     - not reached
     - 0 (route step)
     - not reached
     - not reached
     - not reached
     - ``rtt_tile-14.rst``
   * - eco-reroute-1 (G to G3)
     - 16
     - experiments on run rtt_tile-14's ECO placement: the ECO's 4,404 nets
       routed in detail in the whole database (G); the same through
       ``flow/eco_reroute.tcl`` with the clock tree's non-default rules
       taken off (G2, 188 router violations left); a new router session on
       G2's database (G3, none left), then fill, final stage and GDS
     - +2.1 at SS, func (sign-off ``slack``, G3)
     - 0
     - +11.5 at FF, func and shift (sign-off, G3); 110 endpoints under the
       15 ps margin at FF
     - 0 (global route)
     - 0 judged (89 of 442 windows, G3)
     - not read
     - not read
     - ``eco-reroute-1.rst``
   * - rtt_tile-15
     - 16
     - ``make grt`` of commit 66cc8de (the RTL mends after release 1.1),
       after two stopped attempts (``base/rtt_tile-15-grt/``); the
       detailed route from that base in a later session, 3 h 52 min with
       fourteen threads, no violations (``base/rtt_tile-15/``); then an
       information ``make signoff`` and an ECO trial (commit c777735)
     - +3.9 after the ECO (sign-off); +6.0 after the trial's ECO (its own
       reading)
     - 0.000
     - -0.36 at FF after the ECO (sign-off, 1 endpoint); trial: slack
       passed, 98 endpoints under 15 ps at FF
     - 0
     - 0 in the detailed route; sign-off's ``drc`` passed (89 of 442
       windows)
     - 14,524 at global routing, taps left out
     - 110,311 at global routing, taps left out; 5,339 hold buffers in the
       tree stage and 51 in global routing
     - ``rtt_tile-15.rst``
   * - rtt_tile-16
     - 16
     - ``make signoff HANDOFF_RUN=rtt_tile-16 SIGNOFF_RECORD=1`` of commit
       923cf93 from an empty build folder: the ECO on run rtt_tile-15's
       routed database, views, sign-off and the project's checks; not
       released, since its build folder was not there in the next session
     - +6.0 (sign-off)
     - 0.000
     - +5.0 at FF, +11.7 at SS, func and shift (sign-off); 98 endpoints
       under the 15 ps margin at FF in each mode, 2 at SS
     - 0 (run rtt_tile-15)
     - 0 judged (89 of 442 windows)
     - 14,524
     - 110,311
     - ``rtt_tile-16.rst``
   * - rtt_tile-17
     - 16
     - ``make signoff HANDOFF_RUN=rtt_tile-17 SIGNOFF_RECORD=1`` of commit
       923cf93 from an empty build folder: the ECO on run rtt_tile-15's
       routed database, views, sign-off and the project's checks, as run
       rtt_tile-16 with the same results; the layout of release 1.2
     - +6.0 (sign-off)
     - 0.000
     - +5.0 at FF, +11.7 at SS, func and shift (sign-off); 98 endpoints
       under the 15 ps margin at FF in each mode, 2 at SS
     - 0 (run rtt_tile-15)
     - 0 judged (89 of 442 windows)
     - 14,524
     - 110,311
     - ``rtt_tile-17.rst``
   * - release-1.2
     - 16
     - ``make signoff HANDOFF_RUN=rtt_tile-17`` at commit cfbb92e on
       rtt_tile-17's build folder: SIGNOFF PASS, every project check passed
       but ``check-hold``; ``.ci/run`` of the same commit beside it, exit 0
     - +6.0 at SS, func (sign-off)
     - 0.000
     - +5.0 at FF, +11.7 at SS, func and shift (sign-off); 98 endpoints
       under the 15 ps margin at FF in each mode, 2 at SS
     - 0 (run rtt_tile-15)
     - 0 judged (89 of 442 windows)
     - 14,524
     - 110,311
     - ``release-1.2.rst``

Function runs are recorded in ``bench-1.rst`` and ``mutants-1.rst``.

The faults of the project's own checks were planted in run ``faults-1.rst``
on run rtt_tile-7's ECO database. Sign-off's ``faults`` check ran all five
in runs rtt_tile-10, release-1.0, rtt_tile-12, release-1.1, rtt_tile-16,
rtt_tile-17 and release-1.2, and each turned its check from pass to fail.

``layout.png`` is generated by ``make picture PICTURE_DB=build/rtt_tile-eco/results/6_final.odb`` (then copied from ``build/layout.png``) from the final database of run rtt_tile-17 (release 1.2); it draws the placed instances and macros, not the wires.
