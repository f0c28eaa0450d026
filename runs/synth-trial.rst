Trial synthesis and the choice of RAYS
======================================

The whole tile was synthesized flat with Yosys (``read_slang``, ``synth
-flatten``, ``abc -D 937`` on the RVT slow-corner libraries, macros read as
Liberty black boxes) at ``RAYS`` = 24 and 16. The first attempt read the
behavioural macro models instead of black boxes and reported 416,675 cells,
of which 150,968 were memory bits. That run was discarded.

.. list-table::
   :header-rows: 1

   * - RAYS
     - Cells
     - Area (um2, macros included)
     - Flip-flops
   * - 24
     - 109,394
     - 12,605
     - about 14,800
   * - 16
     - 98,328
     - 11,161
     - 12,768

Eight slots cost about 11,000 cells, so no value from 16 to 32 comes near the
planned 52,000 cells. ``RAYS`` is set to 16, the nearest. The box-test lanes
alone map to about 51,700 cells (per-child plane rounding about 18,000, plane
sums about 9,200, three FP32 multipliers about 9,800), against an allotment
of 15,000 to 20,000 in the plan. The 52,000-cell figure of the requirements
is an estimate, and no function was cut or padded to meet it.

At ``RAYS`` = 24 the flow needed 17 scan chains of at most 1,000 flops for 16
scan ports (``[ERROR FLW-0026] 17 chains needed, 16 scan ports``), which is a
second reason for 16 at this port count.
