Runs of rtt_tile
================

Every run that decided something is listed here, failed ones too. Timing
figures are at the slow corner (SS, 0.63 V, 100 C) with 28 ps setup
uncertainty and ideal clocks before the clock tree. SRAM timing rests on the
kit's typical-only macro views, so every figure that involves a macro pin is
an estimate. No run has reached global routing yet, so overflow and DRC
counts are not available.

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
     - :doc:`synth-trial`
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
     - :doc:`place-1`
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
     - :doc:`place-1`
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
     - :doc:`place-1`

Function runs are recorded in :doc:`bench-1`.
