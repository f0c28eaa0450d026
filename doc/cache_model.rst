Model checking of the node cache
================================

The miss, fill, park and wake protocol of the node cache was model-checked
with Murphi before the cache RTL was written. Two models live in
``model/murphi/``. The message model follows the requests and fill beats
between the cache and the L1. The pipeline model follows the C2 lookup and
the C3 compare cycle by cycle, with every table the compare reads and
writes. Both are run at the smallest size at which requests collide: one
set, two ways, three node indices and three rays, so the miss table has
three entries.

Running the models
------------------

``make model`` runs ``model/murphi/run.sh``, which you can also call
directly with a work directory as its argument. The script translates each
model with rumur (Debian package ``rumur``), compiles the C output with
``cc -O2 -mcx16`` and runs the verifier on four threads, with a limit of
five minutes per model. It then builds two broken copies of the models and
requires each to fail on a named property, so that you can see the checks
still bite. The script ends with ``4 passed, 0 failed`` and exits non-zero
on any failure. It is not part of CI.

What the models check
---------------------

===============  ==============================================================
Property         Check
===============  ==============================================================
Ownership        A way given to a miss is neither pending nor pinned. Every
                 open entry owns a pending way whose tag is its node, every
                 pinned entry owns a valid pinned way, and no two live entries
                 share a way. A node sits in one way at most.
Data             A hit reads a line whose two halves both come from the node
                 it looked up (checked at the C4 data read in the pipeline
                 model). A woken waiter's next lookup always hits its pinned
                 line.
Order            The first beat of an entry is the low half and the second
                 the high half. A legal beat is never dropped, a beat never
                 belongs to another node, and a request never reuses a busy
                 tag. A message that the receiving state does not expect is
                 an error.
Pins             The pin count of an entry equals the number of rays that
                 waited on it and have not yet hit it.
Wake-up          A ray parked on an entry has a fill still to come (in the
                 queue, at the L1 or in the holding register). A ray parked on
                 the set finds both ways pending or pinned, or a wake already
                 on its way. From every state, a state with no parked ray is
                 reachable (a rumur liveness property). The message model
                 also runs rumur's deadlock check.
===============  ==============================================================

Rays can retire, and a new batch starts when all have retired. This matters
for the liveness property: if rays never retired, any ready ray could rescue
a stranded one by opening a miss in its set, and a lost wake-up would go
unseen. A root change (flush) is allowed only on an empty tile.

Results
-------

The figures are from one run with four verifier threads. State counts
depend on thread timing only for the broken copies.

================  ==================================  ==========  ========  ======
Model             Fault inserted                      States      Time      Result
================  ==================================  ==========  ========  ======
cache_messages    none                                4,080       < 1 s     pass
cache_pipeline    none                                107,646     20 s      pass
cache_messages    no set wake on a pin release        121         < 1 s     fails
cache_pipeline    no C3 bypass of the closing fill    1,940       < 1 s     fails
================  ==================================  ==========  ========  ======

Each counterexample below is a directed case of the unit testbench
(``tb/unit/node_cache_tb.sv``). Cycles count from the first selection,
which is cycle 0 and even.

Closing fill in C3 (pipeline model without the bypass)
   Ray A is selected in cycle 0 for node N, misses in its C3 (cycle 3) and
   opens entry 0. The L1 takes the request in cycle 5. Ray B is selected for
   N in cycle 6, and beat 0 is taken in cycle 6 and written in cycle 7. In
   cycle 8 B reads the tags (C2) and beat 1 is taken. In cycle 9 beat 1 is
   written, the entry closes and A is woken, and B's C3 compares. B must
   count a hit and read N in cycle 11. Without the bypass B joins the
   closing entry and nothing wakes it. The testbench case is "fill closing
   in another ray's C3".

Pin release on a full set (message model without the set wake)
   Ray A misses N1 (way 0), ray B joins N1, ray C misses N2 (way 1). N1
   completes, so A and B are woken and way 0 is pinned with a count of 2.
   B hits N1 (count 1) and then looks up N0: way 0 is pinned and way 1 is
   pending, so B parks on the set. A hits N1, the count reaches 0 and the
   pin is released. B must be woken in the next cycle. Without the wake, B
   waits while way 0 is free, and once A and C retire nothing is left to
   wake it (the deadlock check reports this when the set invariant is
   removed). The testbench case is "two pinned ways and a third node".

Two further faults, tried once by hand on the pipeline model, fail on the
C2 copy assertions and are testbench cases too. Without the merge of the C4
entry write into the C2 compare, a ray whose C2 falls in the C4 cycle of a
miss for the same node opens a second entry for it (case "two pinned ways
and a third node", first two lookups). Without the merge of the C4 count
write, two holders of one pin that are selected two cycles apart (cycles 10
and 12 after a fill that closes in cycle 9) both read a count of 2, and the
pin is never released (case "pin holders in back-to-back passes").

Rules settled by the models
---------------------------

These rules came out of the models. The RTL follows them, and the
specification states them.

* The C3 outcome is decided in this order: a tag hit or a hit on the fill
  that closes in the same cycle, then joining an open entry, then a miss
  into a way that is neither pending nor pinned, then parking on the set.
  A ray that hits the closing fill is not a waiter and takes no share of
  the pin.
* A miss-table entry stays allocated from the miss until its last waiter
  has hit the pinned line, and it holds the pin count. Every live entry has
  a ray of its own (a waiter or a pin holder), and a ray that misses is
  neither, so ``RAYS`` entries can never all be taken when a miss needs one.
* A woken waiter's next pass looks up the same node, because its node
  pointer has not changed, and that pass always hits the pinned line. A pin
  is therefore released by counting the hits of pin holders.
* Set waiters are woken one cycle after the event, in the even cycle after
  the fill or pin release. A ray that parks on a set in the cycle that a
  fill closes there is woken by it, which is harmless: the closed way is
  pinned, so its release would wake the ray later anyway.
* The tag SRAM write of a miss stays in C3, but the writes of the valid,
  pending and pinned flops, the replacement hint and the miss table are
  made in C4, one cycle later, because the C3 hit drives too many flops to
  meet the clock period. The C2 lookup of the next pass falls in that C4
  cycle, so it merges the pending write into its row read, its open-entry
  compare and its pin count read. The models check that the merged C2 copy
  always equals the tables as the C3 compare sees them.
* The fill path reads the entry state in the odd cycle that writes the
  beat. A fill is dropped if its tag has no open entry at that time.
* A flush clears the valid, pending and pinned flops and is given only
  when no slot is in use, which leaves no open entry.

What the models leave out
-------------------------

Both models have one set, so the set numbers compared by the set wake and
by the open-entry compare are never checked against another set, and the
victim is any way that is neither pending nor pinned rather than the one
that the replacement hint picks. Neither model covers a core reset, the
event counters or the scheduler's oldest-first order (any ready ray may be
selected).

The message model makes each lookup, beat and wake-up one atomic step. It
has no pipeline, no holding register and no request register, and its stray
fill (one per run) names any entry that is not open.

The pipeline model ends each pass at its C4 data read and lets the ray be
selected again from then on. It folds the request output register into the
request queue and lets the L1 take a request in any cycle. Its stray fill
(one per run) names a pinned entry, because a stray that names a free entry
can be taken just before that entry opens. Tags above the miss table and
stray fills on free entries are covered by the message model and the
testbench.
