Box-test lane timing runs
=========================

These runs took ``box_lanes`` alone through the flow's synthesis, with the
tile's settings (``read_slang``, ``SYNTH_ARGS = -noabc``, the ABC speed
script, LVT, RVT and SLVT libraries, the tile's dont-use list), and timed the
netlist in OpenSTA at the slow corner. The clock ``clk`` is 937.5 ps with
28 ps setup uncertainty and the 5% late derate of the tile's constraints.
Inputs and outputs have 375 ps outside. The flip-flops are the plain ones
of synthesis, without the scan swap, and the clock is ideal. Runs ending in
``-place`` added ORFS floorplan and placement of the lanes alone at 50%
utilization, timed with placement parasitics.

Cause
-----

In place-2 and place-3 the three worst paths of the tile were in the lanes
(see ``place-1.rst``). Run lanes-base, on the lanes of commit 65c42c1, showed
every register stage of C6 to C13 failing on its own::

    Startpoint: base_exponent_m2[9]$_DFF_P_
    Endpoint: sum_a[444]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
      1071 ^ sum_a[444]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)
      -177   slack (VIOLATED)

The stages moved together from run to run. Run lanes-r1 changed only the
plane sum and the negate of the rounding stage, and every other stage went
from between -46 and -137 ps to +62 ps or better. ABC maps for the smallest
worst delay of the netlist it is given and then recovers area on the other
paths up to that delay, which is where the ripple chains of majority cells
come from. The deepest stage therefore sets the delay of all of them. In
the tile this should hold for the tile's deepest path, wherever it is.

Fix
---

The planes are ordered by direction sign in C7 and loaded into plane
registers, children 0 to 2 at the end of C8 and 3 to 5 at the end of C9,
each lane with its own copy of the group select. The plane products are
formed from these registers and registered, so the sum stage holds only the
base window and the add. The window is kept as a magnitude and the sum stage
forms both differences, so rounding has no negate. The base sum precomputes
both BF16 base values and the window shift, and checks its runs of ones and
zeros from the carry-save rows. The offset flush and overflow checks moved
from C7 to C8. Both normalizing shifts use the high zero-count bits first.
Latency, ports and the C14 sort are unchanged.

Results
-------

Worst setup slack in ps by stage, register to register. Output paths of the
C14 sort are left out, because in the tile they end in traverse control and
not at ports.

.. list-table::
   :header-rows: 1

   * - Stage
     - lanes-base
     - lanes-r6
     - lanes-r5-place
     - lanes-r6-place
   * - C6 offset alignment, step bounds
     - -120.0
     - +187.5
     - +36.5
     - +42.9
   * - C7 offset add and normalize
     - -137.1
     - +184.8
     - +36.0
     - +71.0
   * - C8 multiplier rows
     - -46.4
     - +196.1
     - +64.4
     - +86.6
   * - C9 base sum and rounding
     - -130.7
     - +186.5
     - +52.3
     - +60.5
   * - C9 and C10 plane products
     - none
     - +181.8
     - +56.8
     - +68.3
   * - C10 and C11 base window and sums
     - -176.9
     - +189.0
     - +21.6
     - +42.6
   * - C11 and C12 directed rounding
     - -168.8
     - +182.5
     - +14.7
     - +55.7
   * - C13 slab, cull and pair order
     - -77.3
     - +203.0
     - +23.4
     - +42.8
   * - cells after synthesis
     - 52,541
     - 50,338
     - 51,477
     - 50,338
   * - SLVT share after synthesis
     - 21.5%
     - 26.8%
     - 24.8%
     - 26.8%
   * - cells after placement, taps left out
     - not run
     - not run
     - 50,766
     - 49,426
   * - SLVT share after placement
     - not run
     - not run
     - 18.9%
     - 21.4%

Run lanes-r5 is commit b9e646b and lanes-r6 is commit c82618e. Every commit
passed the box-lane unit bench and the ten tile bench runs, which printed
``FIGURE hit_visit_interval_cycles 18`` and ``FIGURE peak_visits_per_kcycle
499``.

Not checked
-----------

The scan swap, the clock tree, hold and the tile's own merge of the valid
bits were not part of these runs. The SLVT share of the lanes alone after
ABC is above the tile's 25%, because ABC picks threshold voltages for delay
only. It fell to 21.4% after placement, so the tile's share must be
measured on the placed tile. Placement cost the lanes 120 to 140 ps here,
inside the 100 to 200 ps that the margin allows for. The placed worst paths
are set by fan-out: the window shift registers of C10, the rounded tmax key
that feeds every cull compare in C13, and the zero checks of the origin in
C6.

With ports at 375 ps the C14 sort misses its output budget standing alone
(-122 ps after synthesis, -62 ps placed in lanes-r6). The sort was not
changed, and these paths end in traverse control in the tile.
