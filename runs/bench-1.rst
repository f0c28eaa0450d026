Function runs
=============

``signoff run signoff/rtt_tile.toml --only lock,design,bench`` on commit
b2be6d6 passed all ten bench runs in 181 s (Verilator build included) and
gave::

    figures: bench_cycles=5633 bench_hit_visit_interval_cycles=18 bench_peak_visits_per_kcycle=499

The first top-level runs stopped at once on the assertion that the lanes'
output is valid in C14: the lanes delivered their sort one cycle late. The
output registers were removed, so the sort result reaches traversal control
during C14 and the hit latency stays at 18 cycles. This moves the sort into
the traversal control's C14 path, which the next placement run must time.

A second defect was found by the bench's exact check of ``leaf_out_tmax``: a
record that waited in the leaf hand-off's skid register carried the tmax read
when it entered the skid.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - tile bench, 10 runs x 3 seeds
     - 15 of 30 pass (stale ``leaf_out_tmax``)
     - 30 of 30 pass
   * - leaf-credit unit bench, one pass every two cycles, two leaves a node
     - 312 passes per 1,000 cycles (credits held C0 to C15)
     - 500 (credits given back at C4, C5 and C15)

``signoff run --only lock,design,bench,mutants,coverage`` then gave coverage
PASS and mutants FAIL: 23 of 30 drawn mutants caught over all modules, below
the bar of 26, while the control-logic draw passed. Survivors include a bit
of the miss table's join compare, the scale exponent's overflow constant and
the test-mode reset bypass; better tests for them are the next work.
