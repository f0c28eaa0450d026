Mutant run after the lane restaging
===================================

``signoff run signoff/rtt_tile.toml --only lock,design,bench,coverage,mutants -j 4``
was run on commit 7e4b5b7. The restaged box-test lanes had moved the draw, and
the run before these tests caught 23 of 30 mutants over all modules, below the
bar of 26. This run gave::

    PASS  bench        14 of 14 items passed, 735 s
    PASS  coverage     3 of 3 items passed, 1101 s
    PASS  mutants      2 of 2 items passed, 1720 s
    figures: rtl_simulation_s=17.601 lines_percent=99.84 branches_percent=99.37
             mutants_percent=86.67 control_mutants_percent=90.0

Three survivors were in the box-test arithmetic. Each needs an exact result on a
BF16 value, so that one wrong sticky or carry bit moves a plane by one step. The
``box_edges`` case now has, on each axis, an FP32 offset tie that rounds to even
onto 12.0625, a base product whose rounding carry stops one bit below the BF16
bits, and an exit of -0.87109375 whose base lies three binades below the step.
Every ray puts tmin or tmax on that value and one step beyond it. Mutants 12
(offset sticky mask) and 14 (base carry run) are now caught by ``box_edges``.

Mutant 0 compares the lookup of miss-table entry 6 without index bit 16, so a
node joins the open entry of its alias and later leaves that entry pinned. The
new ``cache_table`` phase of ``cache_collide`` looks up twelve alias pairs one
ray at a time after a warm-up of the path, and checks that every ray in flight
holds its own node request. The mutant fails it with "at most 15 node requests
open at once, expected 16".

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - All modules (bar 26 of 30)
     - 23
     - 26
   * - Control (bar 14 of 20)
     - 18
     - 18

Four survivors remain in the draw over all modules, none of them a missing test:

* 9 (victim bit of set 20 stuck after a hit) changes only which of two valid
  ways is evicted. The specification leaves that choice free, so it shows only
  in the number and order of node requests, which depend on timing and are not
  compared.
* 10 (bit 9 of ``early_key`` in ``early_key < KEY_ZERO``) is equivalent,
  because the unsigned compare with 16'h8000 reads bit 15 alone.
* 16 (inverted clock of the leaf hand-off entry 3 gate) makes the entry
  capture half a cycle early. Its data and enable come from registers, and the
  entry is read at least two cycles after it is written.
* 24 (bit 1 of ``shift`` stuck at 1 in the jam compare of plane bit 8) is
  equivalent. Only ``shift`` values 26 and 27 lie between 28 and their own value
  with bit 1 set, and both already have bit 1 set.

The control survivors 91 and 107 need a way of set 9 or set 78 to change state
while the other way is pinned or while a second ray looks up the new node
before its fill. No test reaches them yet. The proof step did not settle 10 and
24 within its time, so they count as survivors.
