IR-drop trials on run rtt_tile-5's final database
=================================================

A design experiment, not a sign-off check: which power-grid changes would
bring the static drop towards the 3% limit. ``regen.tcl`` removes the grid
of ``build/rtt_tile-eco/results/6_final.odb`` and builds it again from a
grid script (``PDN_VARIANT``), then writes the database (``OUT_DB``).
``ir_try.tcl`` gives each instance the power that sign-off's power check
wrote (``power/instances.tsv``, plus the configured macro power), the layer
resistances that sign-off printed in its IR log, feed points at the
configured ``[power]`` sources, and runs ``analyze_power_grid`` on one net.
Paths start from the top of the checkout in which run rtt_tile-5 was made
at commit b13f92b, whose ``build/`` holds that run's results. The feed-point
variant "every strap" replaced the line that sets ``xs`` by one that puts a
point on every M9 strap of the net (21.6 um apart).

Results on VSS, 82.2 mW in all:

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst drop
     - Average drop
   * - as built, and rebuilt unchanged
     - 62.1 mV, 8.88% (sign-off read 8.88%)
     - 15.9 mV
   * - ``varA.diff``: M5 straps at 1.08 um over the stack register files
     - 53.7 mV, 7.67%
     - 15.8 mV
   * - ``varAB.diff``: as A, with M7 at 10.8 um and M8 and M9 2.0 um wide
     - 43.6 mV, 6.24%
     - 14.2 mV
   * - as AB, with a feed point on every M9 strap
     - 31.4 mV, 4.48%
     - 7.3 mV

With the grid as built but rebuilt inside the same session as the analysis,
the solver read 25.7 mV and 1.6 mV instead of 62.1 and 15.9, so every trial
writes its database first and is analysed in a new session.
