Caura-RTT specification
=======================

Caura-RTT is the ray traversal tile of a shader cluster. It accepts rays from
the dispatch block, walks each ray through a six-wide quantized BVH held in the
cluster L1, and hands every leaf that the ray reaches to the cluster's
intersection unit. When a ray has no more nodes to visit and every one of its
leaves has been answered, the tile returns the ray's ID to dispatch.

The tile is one flat ASAP7 hard macro, ``rtt_tile``, clocked by ``core_clk`` at
1.067 GHz (937.5 ps). A 32-bit APB port on its own clock, ``apb_clk``, sets the
root pointer and the intake enable and reads the counters. The GPU carries 40
identical tiles, one per cluster.

The ports, registers and record layouts, and the outcome of every collision
that can be seen from outside, are given in the Caura-RTT interface document.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - Core clock
     - 937.5 ps, setup at SS (0.63 V, 100 C), hold at SS and FF,
       28 ps setup and 8 ps hold uncertainty, 5% OCV
   * - APB clock
     - 5 ns, asynchronous to ``core_clk``, 150 ps setup uncertainty
   * - Scan shift
     - 100 MHz on both clock ports, chains of at most 1,000 flip-flops
   * - Node visit on a cache hit
     - at most 18 cycles from selection to the next selection of the same ray
   * - Peak rate
     - one node visit every two cycles, at least 499 visits per 1,000 cycles
       in the peak run
   * - Size
     - about 52,000 placed standard cells and ten SRAM macros
   * - Outline
     - rectangle 1.5 times as wide as tall, long edge south, 50% starting
       utilization, fixed at RTL freeze
   * - Routing
     - signals on M2 to M7, M8 and M9 for power only
   * - Vt mix
     - SLVT at most 25% of cells, LVT and RVT unrestricted
   * - Static IR drop
     - at most 3% per rail

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Unit
     - Function
     - State
   * - Intake and retire
     - Takes a ray record into the slot that dispatch chose, writes its
       static part to the ray SRAM, and returns the ID on ``ray_done`` when
       the ray retires
     - ray SRAM (64x256), intake register, ``ray_done`` queue
   * - Scheduler
     - Selects the oldest ready slot on every even cycle and marks it busy in
       the same cycle
     - age matrix, slot states
   * - Ray-state register file
     - Node pointer and tmax of every slot, in standard cells, three read and
       three write ports
     - ``RAYS`` x 64 flip-flops
   * - Node cache
     - Tag lookup, miss table, requests to the L1, fills, wake-up of parked
       rays
     - tag SRAM (128x64), four data SRAMs (256x128), valid, pending and
       pinned flip-flops
   * - Box-test lanes
     - FP32 transform of the ray into the node frame, BF16 slab tests of
       three children per cycle, cull against tmax, sort
     - pipeline registers only
   * - Traversal control
     - Chooses the next node, pushes and pops the short stack, restarts
       along the trail
     - four stack SRAMs (64x64 two-port), per-slot stack and trail registers
   * - Leaf hand-off
     - Queues leaf children, drives ``leaf_out``, applies ``leaf_res``
     - leaf queue, per-slot outstanding-leaf counts
   * - Configuration
     - APB slave, root pointer, intake enable, counters, clock-domain
       crossing
     - APB registers, snapshot and request registers

Sizing parameter
~~~~~~~~~~~~~~~~

``RAYS`` is the number of ray slots. It sets the register file, the
scheduler, the per-slot stack and trail registers, the outstanding-leaf
counts and the miss table. The macros do not change with it, and neither does
the peak rate. Miss tolerance grows with it, because every parked ray keeps a
slot for a whole L1 round trip.

You set ``RAYS`` after the first synthesis to the value, from 16 to 32, that
brings the placed standard-cell count nearest 52,000. The count is every
standard-cell instance of the placed design after repair, hold buffers
included, with tap and filler cells left out. ``SLOT_BITS`` is
``$clog2(RAYS)``.

``RAYS`` is set to 16, the smallest allowed value. The first synthesis gave
about 98,000 cells at 16 and 109,000 at 24, and run rtt_tile-2 placed 88,445
standard cells at 16 after the timing rework of the box-test lanes. Every
value above 16 moves the count further from 52,000, because the box-test
lanes alone take about 49,000 cells whatever ``RAYS`` is.

The planned size follows from that synthesis. Run rtt_tile-2 synthesized
88,871 cells at ``RAYS`` = 16 (sign-off's ``synth_cells``), so the planned
size is twice that, 178,000 cells, and sign-off holds the final netlist under
it. The outline frozen with the RTL
(die 251.91 x 167.94 um, 42,306 um2) stays as the goal for the die area.

Life of a ray
-------------

Every slot is in exactly one of six states.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - State
     - Meaning
   * - FREE
     - No ray. Dispatch may send a ray for this slot.
   * - READY
     - The ray waits for selection.
   * - BUSY
     - A pass of the ray is in the pipeline. There is never more than one.
   * - PARKED
     - The ray waits on a miss-table entry or on a full cache set.
   * - DRAIN
     - Traversal is done and leaf results are still outstanding.
   * - RETIRE
     - The ray waits for its retire read and for room in the ``ray_done``
       queue.

Intake
~~~~~~

Dispatch chooses the slot and sends it in bits [255:248] of the ray record.
It must pick a slot below ``RAYS`` that it has not used since that slot's
last ``ray_done`` transfer, and it can read ``RAYS`` from the ID register.
The tile accepts a ray whose slot is ``RAYS`` or above, or not FREE, and
discards it. It is counted in BAD_RAYS and gets no ``ray_done``.

An accepted ray waits in the intake register until the next odd cycle, when
the ray SRAM word of the slot is written with bits [255:0] of the record. In
the same cycle the intake port of the register file writes the node pointer
with the current root and tmax with bits [287:256]. The slot's stack state
(count, top, drop flag, drop level, depth, trail, replay level) and its
outstanding-leaf count are cleared, and the slot becomes READY as the
youngest slot in the age order. The tile takes one ray every two cycles on
average. A ray taken in an even cycle can be followed by one in the next odd
cycle, but a ray taken in an odd cycle never by one in the next even cycle.

Retire
~~~~~~

A ray finishes traversal when a pass has nothing to visit, its stack is empty
and no restart is due, or when a restart would need a trail level beyond the
sixteenth. The slot then waits in DRAIN until its outstanding-leaf count is
zero. In RETIRE the slots are read from the ray SRAM in turn, in slot order
starting after the slot read last. The choice is registered on an even cycle
and read on the next odd cycle that intake does not use, and the ID goes
into the two-entry ``ray_done`` queue. The slot is FREE from the moment its
ID enters the queue.

A slot in RETIRE waits for at most ``RAYS`` - 1 reads of other slots and
2 x (``RAYS`` - 1) intake writes, because intake can fill only the slots
that were FREE or that those reads free. With ``ray_done_ready`` at 1, its ID
is therefore on ``ray_done`` at most 6 x ``RAYS`` - 2 cycles after the slot
enters RETIRE (94 cycles at ``RAYS`` = 16).

Pipeline
--------

A ray visits one node per pass. A free-running phase flip-flop, cleared by
the core reset, divides the cycles into even and odd ones. The first cycle
after the core reset is even. The scheduler selects only on even cycles, and
every single-port macro is read by the pass on an even cycle, so the odd
cycles are left to intake, retire and the cache fill.

"During Cn" means the cycle n after the pass's selection cycle C0. A register
that is valid during Cn was written at the end of C(n-1). There are no stalls
inside the pipeline. A pass that misses in C3 ends there, and its later
stages carry a bubble.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Stage
     - Cycle
     - Work
   * - C0
     - even
     - Select the oldest READY slot whose outstanding-leaf count is 249
       or below and mark it BUSY, provided the leaf queue has six free
       entries beyond the credits held by the passes in flight. The pass
       takes six credits.
   * - C1
     - odd
     - Read node pointer and tmax from the register file (pass read port).
       Address the stack read-ahead at the slot's top entry and at the entry
       five places above it.
   * - C2
     - even
     - Read the tag SRAM at the node's set and the ray SRAM at the slot.
   * - C3
     - odd
     - Compare both ways against the valid and pending flip-flops and the
       fill completing in this cycle. Capture the ray data. On a miss, write
       the tag SRAM, park the ray and give back the pass's six credits.
   * - C4
     - even
     - Read all four data SRAMs at {set, way}.
   * - C5
     - odd
     - Node data from the macros, captured into the lanes' input registers.
       Count the leaf-type children and give back six minus that count.
   * - C6 to C9
     - 
     - FP32 transform of the ray into the node frame. The offset is aligned
       in C6 and added in C7, the product is formed in C8 and summed and
       rounded to the BF16 base bounds in C9.
   * - C9 to C13
     - 
     - BF16 slabs, children 0 to 2 one cycle ahead of 3 to 5. Each group
       has its planes multiplied by the steps (C9 or C10), the base added
       (C10 or C11), the sums rounded (C11 or C12) and the slab test done
       (C12 or C13). In C12, read tmax from the register file (cull read
       port).
   * - C13 to C14
     - 
     - Cull the children and order them in pairs in C13, and take the
       slot's stack state. Sort the surviving children and split leaves from
       internal children in C14, look up the trail, read the four stack
       entries above the top and register the sorted children.
   * - C15
     - odd
     - Put the leaves into the leaf queue and give back the credits of
       leaf-type children that were not pushed. Choose the next node.
   * - C16
     - even
     - Push up to four stack entries, one in each stack macro, and update
       the slot's stack and trail state. Register the writeback.
   * - C17
     - odd
     - Push the fifth entry if there is one. Write back the node pointer
       (writeback port) and make the slot READY, or move it to DRAIN.

Latency and rate
~~~~~~~~~~~~~~~~

A pass selected in cycle 0 makes its slot READY at the end of C17, and the
ray is selected again in cycle 18 at the earliest. The hit latency is
therefore 18 cycles, exactly the limit. Because selection falls on even
cycles only, a slot that became READY at the end of C16 would give the same
figure. The cycle that this leaves is spent on registering the sorted
children at the end of C14, so that the choice of the next node starts from
flip-flops. One more stage would give 20 cycles.

The scheduler can select once every two cycles, which gives a peak of 500
visits per 1,000 cycles. With an 18-cycle loop, nine passes are in flight at
peak, so at least nine slots must be READY or BUSY at every moment. With 24
slots, 15 are left for rays that are parked, draining, retiring or being
refilled by intake. The peak goal is at least 499, so in a 20,000-cycle
window no more than 20 selection cycles may be lost.

Single-port macros by cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Macro
     - Even cycles
     - Odd cycles
   * - Ray SRAM
     - pass read (C2)
     - intake write, else retire read
   * - Tag SRAM
     - lookup read (C2)
     - tag write of a miss (C3)
   * - Data SRAMs 0 to 3
     - pass read (C4)
     - fill write of one beat (two macros)

Intake has priority over retire on the ray SRAM. Retire can wait only while
intake fills FREE slots, and each slot in RETIRE is read within the bound
given under Retire.
The stack SRAMs have separate read and write ports. A pass reads in C1 and
C14, and pushes use the write port in C16 and C17. Because passes are
selected two cycles apart, each read-port and write-port cycle belongs to
exactly one pass.

Leaf queue and credits
~~~~~~~~~~~~~~~~~~~~~~

The leaf queue has 32 entries, each holding a node index, a type byte and a
slot. A pass cannot stall once it is selected, so the scheduler selects only
while the queue has room for the six leaves that a node can produce. The
room is tracked as credits. A pass takes six credits at C0 and gives back
those it will not need as soon as it knows.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Seen from
     - Credits given back
     - Pass
   * - C5
     - 6
     - parked by a miss in C3
   * - C6
     - 6 minus the number of leaf-type children (type bytes 0x01 to 0x7F in
       node bytes 20 to 25, counted during C5)
     - every pass that hit
   * - C16
     - leaf-type children minus leaves pushed in C15 (a replay pass pushes
       none)
     - every pass that hit

"Seen from Cn" means that a selection in Cn or later sees the credits, so the
credit counter is updated at the end of C4, C5 and C15. A leaf frees its
entry in the cycle at whose end it moves from the queue into the staging
register, and a selection from two cycles later on sees the entry. Beyond the 32 entries,
one leaf each can wait in the staging, skid and output registers, so up to
35 leaves can wait while ``leaf_out_ready`` is low.

The count in C5 starts at the read data of node data macro 1, which holds
bytes 16 to 31. To keep that path short, the count goes only into a 3-bit
compare that sets the registered credit flag seen by C6, and the counter
register subtracts it one cycle later. The scheduler reads only the flag, so
the delay cannot be seen. The returns of C5 and C15 and the dequeue are
summed one cycle ahead, from the values that their own registers load, so
that the flag's sum has few terms.

At peak, a pass selected in cycle t meets these holders of credits:

* the passes selected in t-2 and t-4, with six each
* the passes selected in t-6 to t-14, with one for each leaf-type child of
  their nodes
* the queue, with the leaves pushed earlier that ``leaf_out`` has not yet
  taken

With n leaf-type children per node on average and q entries in the queue,
full rate needs 6 + 2 x 6 + 5n + q <= 32, that is 5n + q <= 14. When every
leaf survives and ``leaf_out`` takes one leaf per cycle, the queue holds at
most the last pass's n leaves and one leaf whose transfer is not yet counted,
so q <= n + 1 and full rate holds for n up to 13/6, about 2.2. The 32 entries
therefore sustain one pass every two cycles on nodes that average up to about
two leaf children. Nodes with more leaves than that produce more than one
leaf per cycle, which ``leaf_out`` cannot carry. The rate is then limited by
``leaf_out`` to 1,000 / n passes per 1,000 cycles (333 at three leaves per
node), the queue stays nearly full and selection waits for credits. A larger
queue would hold more waiting leaves without raising the rate.

When ``leaf_out_ready`` is held low, the queue fills and selection stops,
after 30, 15, 10, 8, 6 and 5 passes of nodes with 1 to 6 leaves.
This is the only stall point for leaves.

Each slot's outstanding-leaf count is 8 bits. It rises by the leaves that a
pass pushes, at the end of the pass's C16, and falls by one for each result.
Because one more pass can add six leaves, the scheduler passes over a READY
slot whose count is above 249. The slot stays READY and is selected again
once results bring its count to 249 or below, so the count never exceeds
255. The scheduler registers the comparison into its set of eligible slots
one cycle after the count changes. That is safe because a slot has one pass
in flight, whose next selection is in C18 at the earliest, and results only
lower the count.

Ray-state register file
-----------------------

The register file holds a 32-bit node pointer and a 32-bit tmax for each of
the ``RAYS`` slots in flip-flops, with no latches and no macros. Every port
is timed as a single-cycle path, with no exception.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Port
     - Fields
     - Use
   * - pass read
     - both
     - Index registered in C0, data into the C1 register.
   * - cull read
     - tmax
     - Index from the C12 slot register, data sampled at the end of C12.
   * - leaf read
     - tmax
     - Index from the registered slot of the record that the port loads next (the skid record when the skid is full, otherwise the staging record), data into the
       ``leaf_out`` output register.
   * - intake write
     - both
     - Root and the record's tmax. Writes FREE slots only.
   * - writeback
     - node pointer
     - End of C17.
   * - leaf result
     - tmax
     - Written only when hit is 1 and the returned tmax is below the stored
       one in FP32 order (the IEEE 754 comparison of the values as
       received: subnormals compare by value, and -0 equals +0; tmax is
       stored and sent on ``leaf_out_tmax`` as received). The compare is
       made one cycle before the write,
       and the value waits in a register for that cycle. Both tmax reads
       return the waiting value, so the result is seen as written at the
       end of the compare cycle.

Each read is one cycle from a registered index to its consumer's register.
A read in the cycle of a write returns the old value. Each field of each slot
has its own clock gate.

Box test arithmetic
-------------------

The model and the RTL compute every step below bit for bit alike. FP32 is
IEEE binary32. BF16 has a sign, an 8-bit exponent and 7 stored fraction
bits. Subnormal FP32 inputs are read as zero of the same sign. Legal inputs
contain no NaN, no direction whose three components are all zero, and no
axis on which ``p`` and ``o`` are infinities of the same sign. The result for
any of these is unspecified. Comparisons are IEEE numeric comparisons on
the BF16 values, so -0 equals +0.

The node gives the reference point ``p``, the biased scale exponents ``e``
(the scale of an axis is 2^(e-127)), the 8-bit unsigned planes ``q_lo`` and
``q_hi`` for every child and axis, and the type bytes. The ray gives the
origin ``o``, the inverse direction ``d``, ``tmin`` and, from the register
file, ``tmax``. RD16 and RU16 round to BF16 toward minus and toward plus
infinity. RNE32 rounds to FP32 to nearest, ties to even.

The requirements ask for lower planes rounded toward minus infinity and upper
planes toward plus infinity. Here lower and upper mean the slab's entry and
exit distances after the two planes of an axis are ordered by the sign of the
direction, not the box's low and high planes. With that reading the test is
conservative for either sign. It never rejects a child that the same test in
exact arithmetic on the FP32 values ``off``, ``base`` and ``sd`` would accept.
The FP32 steps themselves round to nearest, as the requirements state.

For each axis, in C6 to C9, with steps 8 to 10 for the planes of each child
in C9 to C12:

#. ``off = RNE32(p - o)``. An overflow gives plus or minus infinity. RNE32
   rounds to a 24-bit significand with an unbounded exponent, and a result
   whose magnitude is then below 2^-126 becomes zero of its sign.
#. The axis is infinite when ``d`` is plus or minus infinity.
#. On a finite axis, ``base = RNE32(off * d)``, with the same overflow and
   flush rules as step 1.
#. On a finite axis, ``sd = d * 2^(e-127)`` is formed by adding exponents
   (biased exponent of ``d`` plus ``e`` minus 127), which is exact. A sum of
   255 or more gives infinity with the sign of ``d``. A sum of 0 or less
   gives 2^-126 with the sign of ``d``, which is chosen over zero so that
   the test stays conservative. A zero ``d`` gives a zero ``sd`` of the same
   sign.
#. On an infinite axis, ``base = off`` and ``sd = 2^(e-127)``, with ``e = 0``
   giving 2^-126.
#. ``base_dn = RD16(base)``, ``base_up = RU16(base)``, ``sd_dn = RD16(sd)``,
   ``sd_up = RU16(sd)``. Overflow follows IEEE directed rounding (RD16 of a
   large positive value gives the largest finite BF16, RU16 gives plus
   infinity). A value below 2^-126 in magnitude rounds to zero or to 2^-126
   of its sign, whichever is next in the rounding direction, so RD16 of a
   tiny positive value is +0, RU16 of it is 2^-126, RD16 of a tiny negative
   value is -2^-126 and RU16 of it is -0.
#. The axis is wide, and its slab runs from minus to plus infinity, when
   ``off`` is infinite, or ``e`` is 255, or the axis is finite and ``base``
   or ``sd`` is infinite, or ``sd_dn`` or ``sd_up`` is infinite. The last
   case is an ``sd`` beyond the largest BF16, which would otherwise multiply
   a zero plane by infinity.
#. On a finite axis that is not wide, the entry plane is ``q_lo`` and the
   exit plane ``q_hi`` when ``d`` is positive, and the other way round when
   ``d`` is negative. ``entry = RD16(base_dn + q_entry * sd_dn)`` and
   ``exit = RU16(base_up + q_exit * sd_up)``, each a single rounding of the
   exact sum. An infinite ``base_dn`` or ``base_up`` gives that infinity,
   and an exact sum of zero gives +0.
#. On an infinite axis that is not wide, ``rel_lo = RD16(base_dn + q_lo *
   sd_dn)`` and ``rel_hi = RU16(base_up + q_hi * sd_up)``, formed as in
   step 8. The entry is minus infinity when ``rel_lo`` is at most 0 and plus
   infinity otherwise. The exit is plus infinity when ``rel_hi`` is at least
   0 and minus infinity otherwise. An axis-aligned ray therefore hits
   exactly the boxes whose slab contains its origin coordinate, a plane at
   the origin included.
#. On a wide axis the entry is minus infinity and the exit plus infinity.

For each child, in C12 and C13, children 0 to 2 in one cycle and 3 to 5 in
the next:

11. ``E`` is the largest of the three entries and ``X`` the smallest of the
    three exits. ``tmin16 = RD16(tmin)``.
12. The slab test hits when the type byte is not empty and
    ``max(E, tmin16) <= X``.
13. In C13, ``tmax16 = RU16(tmax)``, with tmax from the cull read in C12.
    The child survives when the slab test hits and
    ``max(E, tmin16) <= tmax16``.
14. In C13 and C14 the survivors are sorted by ``E`` ascending, with ties
    broken by child index ascending. Leaves and internal children are then
    split, each keeping this order.

Child ``i`` of a node has the node index ``child base + i``. A type byte of
0x00 is empty, a byte with bit 7 set is an internal node, and 0x01 to 0x7F
is a leaf with that many primitives.

Traversal
---------

Each slot keeps its depth (8 bits, root at 0), a trail of 16 entries of
3 bits (levels 1 to 16), a stack ring of eight entries of {node index,
level} with a 3-bit top pointer and a count from 0 to 8, a drop flag, a drop
level (8 bits, the deepest level dropped) and a replay level ``R`` (8 bits,
0 for none). Intake clears all of them. The method is the restart trail of
Laine, "Restart Trail for Stackless BVH Traversal" (HPG 2010), section 3,
combined with a short stack.

Next node
~~~~~~~~~

A pass at node ``N`` and depth ``L`` ends with its sorted internal survivors
``c[0]`` to ``c[n-1]``. The next step is decided as follows:

#. The pass is a replay when ``L < R``. A replay pass sends no leaves and
   uses no leaf-queue entries, because the leaves of that node went out at
   its first visit.
#. ``k = trail[L+1]`` when ``L+1`` is at most 16, otherwise ``k = 0``.
#. If ``k < n``, the next node is ``c[k]`` at depth ``L+1``. The entries
   ``c[n-1]``, ``c[n-2]`` down to ``c[k+1]`` are pushed in that order, each
   with level ``L+1``, so the nearest one ends on top.
#. Otherwise, if the stack is not empty, the top entry ``(X, m)`` is popped.
   The next node is ``X`` at depth ``m``. When ``m`` is at most 16,
   ``trail[m]`` is incremented and ``trail[m+1]`` to ``trail[16]`` are
   cleared. ``R`` becomes 0.
#. Otherwise, if the drop flag is set and the drop level is above 16, the
   ray finishes with a trail-depth error, counted in ERRORS.
#. Otherwise, if the drop flag is set, ``trail[drop level]`` is incremented,
   ``trail[drop level + 1]`` to ``trail[16]`` are cleared, ``R`` becomes the
   drop level, and the next node is the root at depth 0. The drop flag and
   drop level are cleared. The restart is counted in RESTARTS.
#. Otherwise the ray finishes traversal.

A push onto a full ring (count 8) overwrites the oldest entry, sets the drop
flag and raises the drop level to the dropped entry's level if that is
deeper. Every dropped entry is counted in STACK_DROPS. Every surviving leaf
of a pass that is not a replay goes into the leaf queue in sorted order and
adds one to the slot's outstanding-leaf count.

The root of a restart is the root that was current when the ray was taken
in. Because a new root takes effect only on an empty tile, this is always
the current root.

Why the trail is needed
~~~~~~~~~~~~~~~~~~~~~~~

Restarting at the root without a trail would repeat the same traversal and
drop the same entries, so a ray that misses everything would never finish.
With the trail, a restart descends along the path already taken, pushes the
pending siblings again, and moves one child further at the deepest dropped
level. The trail indexes the sorted survivors, and a lower tmax only removes
the farthest children of a sorted list, so the trail stays valid while tmax
falls.

Stack SRAMs
~~~~~~~~~~~

Ring position ``i`` of slot ``r`` lies in stack macro ``i mod 4`` at word
``2r + i/4``. An entry holds the node index in bits [31:0] and the level in
bits [39:32]. The top entry is read ahead in C1 for every pass. C16 writes
up to four pushes, which fall in four different macros because they occupy
consecutive ring positions, and C17 writes the fifth. A slot never reads and
writes its stack in the same cycle, since it has only one pass in flight.

A push onto a full ring sets the drop level from the newest entry that it
overwrites, which lies one to five places above the top. The number of
pushes is known only in C15, from the registered sort, so the entries are
read before that, whether or not the pass pushes: the fifth place in C1 on
the macro beside the top entry's, and the first to fourth places in C14 on
all four macros. C15 takes the level of the one that the pushes reach last.

Node cache
----------

The cache holds 256 lines of 64 bytes in two ways. The set is bits [6:0] of
the node index and the tag bits [31:7]. The tag SRAM holds tags only, one
32-bit field per way. The valid, pending and pinned bits of both ways of
every set are flip-flops, so a core reset empties the cache. Data SRAM
macro ``j`` holds bytes 16j to 16j+15 of each line at word {set, way}.

Lookup
~~~~~~

The pass reads the tag SRAM in C2 and compares both ways in C3. A way
matches when its tag is equal and it is valid or pending. The compare also
sees the fill that completes in the same cycle, and a pass that meets such a
fill counts a hit, so it is never parked on an entry that is closing.

* A valid match is a hit. The pass goes on to read the data SRAMs in C4.
* A pending match joins the miss-table entry of that way. The ray parks on
  it and no request is sent.
* Otherwise the pass opens a miss-table entry, picks a victim way that is
  neither pending nor pinned, marks it pending and writes the new tag in the
  same odd cycle. The word also carries the other way's tag, taken from the
  pass's own C2 read. That copy is current, because the previous write to
  the set came from a pass selected at least two cycles earlier. An invalid
  way is chosen before a valid one, way 0 before way 1. Between two valid
  ways the choice is free. A way whose fill completes in this cycle counts
  as pinned.
* If both ways are pending or pinned, the ray parks on the set.

Misses and fills
~~~~~~~~~~~~~~~~

The miss table has ``RAYS`` entries. The entry number is the request tag, and
requests go to ``node_req`` in the order the entries were opened. An entry
holds the node index, set, way, a beat-0 flag and its waiter set. A slot
waits on at most one entry, and every open entry has at least one waiter, so
the table is never full.

A fill beat with tag ``t`` is written into macros 0 and 1 (beat 0) or 2 and
3 (beat 1) on an odd cycle. The first beat of an entry is beat 0. After
beat 1 the way is valid and pinned and every ray waiting on the entry
becomes READY. A fill whose tag matches no open entry is accepted, dropped
and counted in DROPPED_FILLS, one count per beat.

The pin stays until each ray that waited on the entry has hit the line in
C3, so two rays cannot evict each other's line forever. The entry stays
allocated with its waiter set until then. A ray parked on a set becomes READY
when a fill completes or a pin is released in that set.

When a new root takes effect, all valid, pending and pinned bits are
cleared, also when the value written equals the old one, so that a new scene
at the same node addresses never hits stale lines.

Model checking of the node cache
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cache protocol is model-checked in Murphi (``make model``, with rumur,
outside CI). Both models use the smallest size at which requests collide:
one set with two ways, three node addresses that map to it, and three rays.

The messages model contains the miss table, the way states and the L1. The
L1 answers requests in any order and interleaves the beats of different
nodes, and it can send one fill whose tag matches no open entry. Any message
that a state does not expect is an error.

The pipeline model follows the same set cycle by cycle: selection on even
cycles, the tag read in C2, the compare and the tag write in C3, fill beats
on odd cycles and the wake-ups. It holds the valid, pending and pinned
flip-flops, the tag SRAM and the miss table as this specification states
them, with no stall or bypass beyond those stated here.

Both models check four properties.

* Ownership. A way belongs to at most one open entry, and a pinned or
  pending way is never chosen as a victim.
* Data. A pass that hits reads the line of its own node, with both beats
  written.
* Order. Beat 0 comes before beat 1, and no ray wakes before its line is
  valid.
* Deadlock. Every parked ray becomes READY again, and every entry closes.

Leaf hand-off
-------------

The leaf queue holds {node index, type byte, slot}. Its head is loaded into
the ``leaf_out`` output register together with the slot's tmax from the
leaf read port. ``leaf_res`` has no ready and is taken in every cycle that
the core is out of reset. A result lowers the slot's outstanding-leaf count
by one and, when hit is 1, lowers tmax by the minimum rule, so results that
return out of order never raise it. A result with hit 0 never changes tmax,
whatever its tmax field holds. A result for a slot of ``RAYS`` or above, or
for a slot with no outstanding leaf, is ignored and counted in ERRORS.

The ``leaf_res`` pins go straight into registers, because the east edge
leaves only about 440 ps inside the tile. The result is checked and applied
in the next cycle, as the following table shows for a result presented in
cycle t.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Work
   * - t
     - Register valid, hit, tmax and slot at the pins.
   * - t+1
     - Decode the slot and check it against ``RAYS`` and the
       outstanding-leaf count. Lower the count, or register the error event
       of an ignored result. Compare tmax with the slot's field, or with a
       result of the cycle before that still waits for the same slot.
   * - t+2
     - Write the waiting tmax into the field. Reads in this cycle return
       the waiting value.

Configuration
-------------

The APB slave answers ID in its own domain. Every other register lives in
the core domain and is reached through a four-phase request and acknowledge
handshake with held data and two-flop synchronizers. Reads take a snapshot
in the core domain. The register map is in the Caura-RTT interface document.

A write to ROOT requests a root change. Intake stops until no slot is in
use, then the new root takes effect, the cache is cleared, and intake
resumes. A restart therefore always uses the root of the BVH that its ray
started in. Counters are 32 bits, wrap, and are cleared by the core reset
only.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Clock
     - func
     - shift
     - Drives
   * - ``core_clk``
     - 937.5 ps
     - 10 ns
     - everything except the APB slave
   * - ``apb_clk``
     - 5 ns
     - 10 ns
     - the APB slave and its synchronizers

The two clocks are asynchronous. Multi-bit values cross only as held data
qualified by a synchronized flag, and the held data registers have no reset.
Each crossing and each asynchronous input is bounded at one core period
(937.5 ps) with its hold check removed, in both modes. In ``shift`` the
tester drives both clock pins from one source, but no chain crosses between
the clocks, every path between them ends on a scan flip-flop's data input,
which ``scan_en`` deselects during shift, and in capture the tester pulses
one clock at a time, so the paths between the clocks are not timed as
synchronous paths there either. Timed as synchronous paths in run rtt_tile-5,
67 of the 68 endpoints from ``apb_clk`` to ``core_clk`` missed hold in
``shift`` at SS, by up to 325 ps, about the difference between the two
trees' insertion delays.

In ``shift`` mode both clock ports run at 100 MHz and ``test_mode`` is 1.
``scan_en`` is 1 while the chains shift and 0 for each capture, so the
``shift`` constraints leave it free and bound it as an asynchronous input.
In ``func`` both are 0, and the ``func`` constraints hold them there.
``test_mode`` has one function, the reset bypass described under Resets.

Clock gating and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each enable group has its own clock gate: each field of each register-file
slot, each pipeline stage register and each counter. The gate is a wrapper
around an ASAP7 ICG cell with its test enable on ``scan_en``, so every gated
clock runs during shift. You size each gate to its load (ICGx1 to ICGx5), or
let the clock tree put buffers below it, because an ICGx1 that drives a
32-flop field gives a slew of about 314 ps against the 60 ps limit on clock
pins.

Every SRAM clock pin has its own gate in the macro's wrapper, 14 in
all. The ray, tag and data SRAMs are gated by their chip enable. Each stack
SRAM's read clock is gated by its read enable and its write clock by its
write enable. The gate's enable is the same signal that the macro samples at
that edge, so a macro sees an edge exactly in the cycles in which it is read
or written. Its read data holds between accesses, as it did with a running
clock and the enable low, so cycle counts and results are unchanged. The
enables stay on the macro pins as well, because ``scan_en`` opens every gate
during shift. These gates follow the rule of clock gating throughout, and
they matter for power: the kit's macro views charge 1.345 pJ on each edge of
every clock pin whether or not the macro is accessed, about 2.9 mW a pin at
1.067 GHz.

The tree is built for an insertion delay of about 300 ps at SS and a slew of
at most 60 ps at every clock pin at TT. It is built for wires of about
20 ohm/um (M5).

The tree builder clusters sinks only under a clock with more than 200 of
them. Each smaller gated clock (most of the design's, among them the
box-test lanes' ``clk_mode`` and ``clk_order``) gets an H-tree whose last
buffers stand at the branch points of the clock's whole sink region and
drive their sinks directly. Where a gate's sinks are unevenly spread, such a
buffer can lie 90 um from its registers. In runs rtt_tile-5 to rtt_tile-7
this gave up to 85 clock pins over 60 ps after routing, and 95 pins up to
160 ps on the tree-stage database. The tree stage therefore gives every
gated leaf net whose farthest sink lies more than 30 um from its driver a buffer
for each compact group of sinks (at most 24 sinks within 30 um of
half-perimeter), placed at the group's centre
(``cluster_far_leaves`` in ``flow/cts.tcl``). On run rtt_tile-7's placed
database this added 153 buffers and took the worst clock pin to 31 ps at TT
from placement estimates.

Each SRAM clock pin is 25 fF in the macro's Liberty view, about as much as
54 flip-flop clock pins. An ICGx1 alone would drive it with about 220 ps of
rising slew at TT and an ICGx5 with about 50 to 60 ps, so the tree stage
puts a BUFx12 below the gate, beside the macro's clock pin. The gate and its
buffer take about one buffer level more than a leaf buffer, so the stage
moves the gate beside the buffer that feeds the macro's nearest ungated leaf
and hangs it on that buffer's input net. The macro is then clocked together
with that leaf's registers. Two other ways were tried on the tree stage and
dropped: the ICGx1 alone, moved to the macro and hung one level lower, which
started hold repair from misses of up to 148 ps at the stack files' write
data, and the gate moved to the macro and hung on the same net, whose long
clock wires loaded that net with 56 fF and made the registers below it up
to 105 ps later than the mean (run rtt_tile-8's first tree).

Two more steps follow from run rtt_tile-8's tree, where ten macro gates
stood on ``clknet_3_7_0`` and drove wires of 26 to 84 um to their macros'
buffers as ICGx1:

- The gates that stand beside one feed buffer get one BUFx12 between that
  buffer's input net and their clock pins. Each gate's clock pin is 2.06 fF
  whatever its size; ten of them and their wires put 30.5 fF on
  ``clknet_3_7_0``, and the port registers on that net's leaves arrived 44
  to 48 ps after the mean on run rtt_tile-9's tree without the step.
- Each gate is sized to its wire: the smallest of ICGx1 to ICGx5 whose
  output edge stays within 60 ps at SS at the macro's buffer. As ICGx1 the
  gates gave that buffer 35 to 165 ps of slew at SS and clocked the macros
  9 to 125 ps after the port registers' mean on run rtt_tile-9's tree, and
  the ECO's slew step swapped gates to faster flavours (run rtt_tile-8).

On run rtt_tile-9's placed database, the tree with both steps took those
leaves to within 23 ps of the mean, every macro gate's output edge to 60 ps
or less at SS, and the macro clocks to 4 ps before to 84 ps after the port
registers' mean, against 9 to 125 ps after it without them.

The far-leaf buffers go only under gated clocks. In run rtt_tile-8's first
tree one buffer under an ungated leaf took the port register
``u_leaf_handoff.result_hit_q`` 32 ps later.

Registers on port paths are left ungated where possible and must arrive
within 30 ps of the mean clock arrival at every corner, early arrival
against early and late against late. The constraints stand for the mean by
the register nearest it (``-reference_pin``), chosen again at each corner,
and the port budgets count from that register's arrival, so the insertion
delay does not enter them. ``make check-latency`` measures every port
register against that register at SS and FF.

The port registers are brought to the mean twice: after the tree is built,
and again on the routed database with extracted parasitics, since hold
repair, legalization and routing move them (run rtt_tile-2 measured 409 to
533 ps after global routing against 475 to 533 ps after the tree).

After the tree, a group on one clock net that arrives more than 15 ps early
gets a delay buffer ahead of its clock pins, which is taken out again if the
group then lands more than 15 ps late; a late group behind such a buffer
loses it, and one behind a smaller leaf buffer gets it sized up
(``flow/port_balance.tcl``). A late group whose buffers are already the
largest size and that sits below a clock gate gets the gate's clock pin
moved one buffer up the tree, because the tree builder puts two H-tree
levels under a gate of a dozen sinks. An ungated group more than 30 ps late
whose leaf buffer is already the largest gets that leaf buffer's input moved
one buffer up the tree; it is put back if the group then lands more than
15 ps early. The tree builder balances every sink of ``core_clk``, not the
port registers alone: on run rtt_tile-9's tree five ``ray_in`` registers
under ``clknet_leaf_96`` arrived 45.6 ps after the mean, behind
``clkbuf_4_3``, which drove 30.8 fF. Raising their leaf buffer took them to
13.6 ps after it on that database, and the whole set to 27.8 ps before and
27.0 ps after the mean, against 25.9 and 45.7 ps.

On the routed database no cell is added, so that no wire changes. There the
balance centres on the late arrival of the register that the port budgets
count from, which the constraints choose: a group whose latest register
lies more than 25 ps after it gets a faster
threshold-voltage flavour of its leaf clock buffer (RVT to LVT to SLVT), or
of a buffer or clock gate up to three levels above it when every port
register group below that one is late too. A group more than 25 ps early
gets a slower flavour of its leaf buffer in the same way, or of a buffer or
clock gate above it when every port register group below that one is early
too. On run rtt_tile-7's routed
database this took the port registers to 433.2 to 481.5 ps (mean 457.0 ps),
against 433.2 to 497.5 ps when only the buffer directly above could change. A round that takes setup below 0 is undone
(``flow/vt_swap.tcl``, ``vts_balance_ports``). The 25 ps target leaves 5 ps
of the 30 ps limit for the change from the ECO's timing to sign-off's. On
run rtt_tile-17, the layout of release 1.2, centred so, the ECO left every
``core_clk`` port register within the window at both corners (``make
check-latency``: early -23.1 to +21.0 ps and late -22.4 to +23.2 ps at SS,
early -16.6 to +8.1 ps and late -17.5 to +11.1 ps at FF).

Resets
~~~~~~

``core_rst_n`` and ``apb_rst_n`` are active low. Each asserts asynchronously
and is released through a two-flop synchronizer in its own domain. All other
flip-flops reset synchronously, because ASAP7's scan flip-flop has no
asynchronous reset. The handshake outputs of each domain (``ray_in_ready``,
``node_fill_ready``, ``node_req_valid``, ``leaf_out_valid`` and
``ray_done_valid`` in the core, ``apb_pready`` and ``apb_pslverr`` on the
APB side) are gated by their domain's synchronizer flops, so they fall with
the reset pin and no port accepts a transfer at the first clock edge of a
reset. The gate takes the flops and not the test-mode bypass below, so that
no path runs from a reset pin to an output. When ``test_mode`` is 1, the output of each reset
synchronizer follows its reset pin directly and the two synchronizer flops
are bypassed, so that the scan tester controls the resets. In ``func``
``test_mode`` is 0 and the synchronizers act as described. With
``test_mode`` at 1 the handshake outputs stay 0 until the synchronizer
releases, two clock edges after the pin. Both clocks must run while either
reset is asserted.
The dispatch block, the L1 and the intersection unit use the same
``core_rst_n``, so no response to a request from before a core reset arrives
after it.

A core reset alone clears the slots, the pipeline, the queues, the miss
table, the cache's valid, pending and pinned bits, the stack and trail
state, CONTROL, ROOT and the counters. Rays in flight are lost and get no
``ray_done``. The APB side keeps running and ends every access to a
core-domain register with ``apb_pslverr`` while it sees the core in reset.

An APB reset alone clears the APB slave and its synchronizers. The core goes
on with its traffic, and CONTROL, ROOT and the counters keep their values.

The SRAM contents are never cleared. Every word is written before it is
read: the ray SRAM at intake, the tag and data SRAMs behind the valid and
pending bits, and the stack SRAMs behind the count.

The minimum lengths are derived from what each reset must clear.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum
     - Derivation
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles (30 ns)
     - The core's own state, the pipeline included, clears at the first
       clock edge, because the synchronizer asserts at once. The longest
       part is the handshake with the APB side. The core-in-reset flag
       reaches the APB side within three ``apb_clk`` cycles, and the APB
       side then ends an access in progress with an error and drops its
       request at the next edge, 20 ns in all. The request must be low
       before the core leaves reset, because the core's cleared request
       synchronizer then samples it afresh and would otherwise start a
       stale access. 32 core cycles cover the 20 ns with 10 ns of margin
       for the phase between the clocks.
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles (20 ns)
     - The APB state and its synchronizers clear at the first edge, and the
       request falls. The core sees the fall within three core cycles and
       drops its acknowledge one cycle later, 3.75 ns after that edge. The
       acknowledge must be low before the APB side leaves reset, because
       the cleared acknowledge synchronizer then samples it afresh. Four
       ``apb_clk`` cycles cover the 8.75 ns with more than two cycles of
       margin.

What each port does during a reset, and in the first cycle after it, is
given in the Caura-RTT interface document, section Resets.

Scan
~~~~

Scan replaces every flip-flop except the reset synchronizers with
``SDFHx1``, in 16 chains (``SCAN_CHAINS``) of at most 1,000 flip-flops. A
chain stays in one clock domain. One chain serves the APB domain and fifteen
serve the core, so the core may hold at most 15,000 flip-flops. If the first
synthesis finds more, ``SCAN_CHAINS`` is raised, which adds two west-edge
pins per chain. Chain 0 holds the ``apb_clk`` flip-flops and chains 1 to
15 the ``core_clk`` flip-flops. While ``scan_en`` is 1 the scan input of
every flip-flop wins over its data path, so the synchronous resets do not act
during shift. The reset synchronizers are left out of the chains, and with
``test_mode`` at 1 their bypass drives the reset nets straight from the
reset pins. Each ``scan_out`` pin is driven by a buffer of its own beside
it, since the last flip-flop of a chain also drives logic.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Interface
     - Outside the tile
     - Inside the tile
   * - South (``ray_in``, ``node_req``, ``node_fill``)
     - 375 ps
     - 937.5 - 375 - 28 = 534.5 ps, or 504.5 ps for a port register
       30 ps off the mean arrival. Every south port is registered next to
       its pin, through one gate on the handshake outputs.
   * - East (``leaf_out``, ``leaf_res``, ``ray_done``)
     - 470 ps
     - 937.5 - 470 - 28 = 439.5 ps, or 409.5 ps for a port register
       30 ps off the mean arrival
   * - West (APB)
     - 2.25 ns of 5 ns
     - 5 - 2.25 - 0.15 = 2.6 ns
   * - Crossings and asynchronous inputs (``core_rst_n``, ``apb_rst_n``,
       ``scan_en``)
     - 
     - at most 937.5 ps, hold not checked
   * - ``shift``, every port
     - 2 ns of 10 ns
     - 7.97 ns

The ``shift`` constraints hold ``test_mode`` at 1, so the reset pins reach
the reset nets through the synchronizer bypass in that mode, and leave
``scan_en`` free. The ``func`` constraints hold both at 0, where the bypass
is off.

Hold is checked with 8 ps uncertainty and a minimum outside delay of 0, so
an input register that arrives late needs its skew plus the flip-flop's hold
time inside the tile. The SRAM views are typical only, with a 50 ps hold on
every input. The registers beside the macros then miss hold by 3 to 21 ps at
FF, and about 1,450 hold buffers are expected. SRAM timing figures rest on
those typical-only views with a 10% derate and are estimates.

``scan_en`` is an asynchronous input. It reaches the ``SE`` pin of every
scan flip-flop and clock gate in both domains, about 12,700 pins, and the
tester changes it at least one core period away from every rising edge of
either clock. Like the resets it is bounded at 937.5 ps from its pin with no
hold check, in ``shift`` and in the flow's own constraints. It has no port
budget. Because OpenROAD times no path from an input without an input
delay, the flow's constraints give it one of 0 at ``core_clk``, so that
the flow times and repairs its net; sign-off times the pin by its maximum
delay alone. A budget on one clock
does not fit it, because its paths into chain 0 would then be crossings to
``apb_clk``, which the 937.5 ps bound fails by the 2 ns budget alone.
Release 1.0's layout, laid out when the flow timed only the hold of
``scan_en``, misses the bound by 2.75 ns at SS and 1.07 ns at FF, because
its ``scan_en`` net is a chain of about 37 buffers (3.64 ns at SS).

The flow repairs hold at SS and FF to 15 ps above the 8 ps uncertainty. The
margin is meant to cover the change from the flow's estimated parasitics to
the extracted ones, and the 4 to 6 ps by which flat timing at the chip reads
hold worse than the block alone. Note that the flow loads both corners in one
session. Timed one corner at a time after global routing in run rtt_tile-2,
FF hold missed by 3.9 ps on paths that the flow had repaired, so a last hold
repair is made on the routed database with the extracted parasitics of both
corners (``flow/eco.tcl``).

Three more steps were written to keep the margin through routing, and are
an option of the flow (``RTT_EXTRA_HOLD=1``), not its default. With it, the
flow's own mode gives the inputs a least outside delay of -10 ps instead of
0 and the SRAM clock pins 18 ps of hold uncertainty instead of 8, because
those two kinds of endpoint lost most hold between global routing and
sign-off in run rtt_tile-11: a tenth of the input paths lost 11 ps or more
and a tenth of the SRAM inputs 13 ps or more, against 2 to 11 ps for
register paths and scan links. The sign-off modes keep 0 and 8 ps. The
global-route stage then ends with its own hold pass
(``flow/grt_hold.tcl``). It reads the SDC again on the global-route
estimates, so that the budgets count from the register nearest the mean on
those wires, and repairs hold to the margin again, for up to three rounds,
because each repair's legalization and incremental route take some of it
back. In run rtt_tile-11's trial of the stage, its own repair ended at 15.0
ps at FF, legalization left 18 endpoints under the margin (worst 7.9 ps),
and one round of 18 buffers read 14.6 ps after its own legalization, in 244
s. A wider margin there was tried and dropped: at 20 ps the pass found 5,086
endpoints under it. The option is off by default because the release layouts start from a
routed database made without it (``base/rtt_tile-15/``, ``flow/base.mk``),
and a layout made with it needs the full detailed route, which takes about
four hours on this machine kind. The routed
ECO reads each corner's parasitics before the SDC for the same reason as
the sign-off modes.

That last repair changes threshold-voltage flavours only, since the kit's
LVT, RVT and SLVT cells of one function share their footprint and pins and
a swap needs no new wire (``flow/vt_swap.tcl``, ``vts_repair_hold``). For
each hold path below the margin it takes, from the endpoint back, the first
combinational cell that has a slower flavour and keeps at least 10 ps of
setup slack through it, else the launching register itself if no input of
that register then loses hold below the margin. The alternative, hold
buffers with an incremental detailed route (``ECO_MODE=route``), ripped up
far more than the changed nets: on run rtt_tile-4 it had 2,670 violations
left after a first pass of about 70 minutes for 767 buffers. The swaps
cannot reach every path: where the cells between two registers are already
RVT, or a scan link joins two flops directly, no slower flavour exists, so
such endpoints stay between 0 and the 15 ps margin. The run records give
their number. Three other modes buffer what the swaps leave, and none of them is the
default (``flow/eco.mk``). ``ECO_MODE=swap_route`` routes the changed nets
incrementally in the whole database; each pass of that detailed route takes
about 45 minutes on this tile, as long as a pass of the full route.
``ECO_MODE=swap_buffer`` routes them in a scratch database in which every
other net is special (``flow/eco_route.py``), and the router does not hold
its new wires to the corner-to-corner, end-of-line and some spacing rules
against special wires, so sign-off's ``drc`` and ``routing`` checks fail
such a layout. ``ECO_MODE=swap_reroute`` takes the clock tree's non-default
rules off, routes the whole database again, and repeats the swaps
(``flow/eco_reroute.tcl``); it has not run inside ``make signoff``. The
run records of runs rtt_tile-12 to rtt_tile-14 and ``runs/eco-reroute-1.rst``
give what each mode reached.
A slower cell also loads its driver differently, which can
move a path beside it: in run rtt_tile-6 the swaps took setup from +6.4 to
-5.6 ps that way. After the hold repair the ECO therefore takes back hold
swaps on or beside the worst setup path until setup is at least 0
(``vts_restore_setup``); in rtt_tile-6 two swaps went back, leaving setup
+6.4 ps and hold +5.1 ps.

Last, the ECO swaps the driver of every pin whose slew exceeds 240 ps to its
next faster flavour (``vts_repair_slew``), unless hold through that driver
would fall below 0, or the design's worst setup slack below the smaller of
its value before the swap and 0. A faster clock gate clocks its registers
or macro earlier: in run rtt_tile-8 this step swapped the write clock gate
of ``stack_ram_3`` to LVT and setup into that macro's write data fell from
+5.3 to -13.3 ps, which sign-off read alike. The setup guard reads the
worst slack after a full timing update, because the incremental update has
read wrong figures after such swaps (below). The limit is the SDC's 250 ps on every pin; the 10 ps
between them covers the change from the flow's extraction to sign-off's, under
which two pins of run rtt_tile-6 read 250.1 ps. Tried on run rtt_tile-6's
routed database, one buffer (a BUFx5 with 27 loads, LVT to SLVT) took all 13
pins above 240 ps under it. Within the ECO's session the timer's worst setup
slack read -567.6 ps right after that swap, while ``report_checks`` in the
same session, a new session on the written database and sign-off all read
+6.4 ps; the ECO's last figures in its log are therefore not to be trusted
after this step, and its run records take setup from sign-off.

Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - ``fakeram_256x128`` (node data)
     - 4
     - 16.72 x 84.0
     - 5,617.9
   * - ``fakeram7_64x256`` (ray store)
     - 1
     - 33.25 x 46.8
     - 1,556.1
   * - ``fakeram7_128x64`` (tags)
     - 1
     - 16.72 x 21.6
     - 361.2
   * - ``fakeregfile_64x64`` (stack)
     - 4
     - 8.36 x 28.0
     - 936.3
   * - Total
     - 10
     - 
     - 8,471.5

The standard-cell area is estimated at 7,500 um2, which is 52,000 cells at
an average of 0.145 um2. This is an estimate from the architecture's first
sizing, not a synthesis result. About 12,000 of them are ``SDFHx1`` scan
flip-flops at 0.365 um2 each (4,400 um2), and the rest average 0.08 um2.
Utilization is taken as (cell area + macro area) / core area. At 50%:

* core area = (A_cells + A_macros) / 0.5 = (7,500 + 8,471) / 0.5 = 31,943 um2
* width = sqrt(1.5 x core area) = 219 um
* height = width / 1.5 = 146 um

The outline is frozen with the RTL. It comes from the same formula with the
synthesized standard-cell area of run rtt_tile-2 (11,578.9 um2, before the
scan swap), rounded to the row height (0.27 um) and the site width
(0.054 um). ``flow/outline.tcl`` sets these figures at the floorplan:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Width (um)
     - Height (um)
   * - Core
     - 245.43
     - 163.62
   * - Die (core with a 3.24 um and 2.16 um margin)
     - 251.91
     - 167.94

The die is 42,306 um2 with an aspect of 1.5, long edge south. The macros
take 21% of the core.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 50 12 26

   * - Edge
     - Group (payload + handshake)
     - Pins
     - Layer and spacing
   * - South
     - ``ray_in`` 288 + 2, ``node_req`` 40 + 2, ``node_fill`` 264 + 2
     - 598
     - M5, 0.37 um on average
   * - East
     - ``leaf_out`` 80 + 2, ``leaf_res`` 49 + 1, ``ray_done`` 24 + 2
     - 158
     - M4, 0.92 um on average
   * - West
     - APB 12 + 32 + 32 + 3 + 2, clocks 2, resets 2, scan 2 + 2 x 16
     - 119
     - M4, 1.23 um on average
   * - North
     - none
     - 0
     - 

The south pins are ordered west to east as ``ray_in``, ``node_req`` and
``node_fill``, in the pin order of the dispatch block and the L1. The east
pins are ordered ``leaf_out``, ``leaf_res``, ``ray_done`` and are placed
above the data SRAMs, next to the leaf queue. Supply pins are the M9 straps,
and the abstract gives the M8 straps under them as pins too.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Region
     - Place
     - Reason
   * - Ray SRAM
     - South-west corner, mirrored so its pins face east
     - Intake registers sit between it and the ``ray_in`` pins, and its
       read data goes east to the C3 capture.
   * - Node data SRAMs
     - South-east, standing, in two pairs. Macros 0 and 2 face each other
       across one channel, 1 and 3 across the other.
     - Each half of a fill beat goes to one pair, so the fill registers sit
       in that pair's channel under the matching ``node_fill`` bits, with
       the read capture beside them.
   * - Register file and scheduler
     - South centre, between the ray SRAM and the data SRAMs
     - Close to intake, to the pass read of C1 and to the lanes above.
   * - Tag SRAM and miss table
     - Above the data SRAM channels, beside the register file
     - The C2 read and C3 compare stay short, and ``node_req`` leaves from
       the south.
   * - Box-test lanes
     - Centre and north, above the register file and the data SRAMs
     - Node data rises from the channels and ray data from the south-west.
   * - Sort, traversal control, stack SRAMs, leaf queue
     - North-east, stack SRAMs along the north edge
     - Next to the end of the lanes and to the east-edge ports.
   * - APB slave, synchronizers, counters
     - West, beside the APB pins
     - The crossing stays short and the APB domain stays in one place.

Every macro has a 2 um keep-out for placement. Along the south edge of the
estimated outline, from the west, the ray SRAM takes about 37 um, the data
SRAM block about 91 um (four macros of 16.72 um, two channels of about
10 um and the keep-outs), and about 90 um remain for the register file and
the scheduler. In the east, the data SRAMs (84 um), the tag SRAM (21.6 um)
and the stack SRAMs (28 um) with their keep-outs add up to 145.6 um, which
is all of the 146 um height. You must therefore place the tag SRAM and the
stack SRAMs side by side, not one above the other.

In the routed layouts of runs rtt_tile-7, rtt_tile-10 and rtt_tile-15
(``runs/layout.png`` is run rtt_tile-17's ECO of the last), the north-west
quarter of the core is nearly empty and the south half is packed to the
placement density of 0.62. Placement follows the connections: the 598
south pins and the 158 east pins lie on the south and east edges, the
macros stand in the south-west corner, along the south edge and in the
north-east, and only the APB, clock, reset and scan pins lie on the west
edge. The core is sized
for 50% starting utilization, so the cells do not need the north-west
quarter, and the placer leaves the region that is farthest from every pin
and macro free. The packing did not cause the long clock leaves of runs
rtt_tile-5 to rtt_tile-7, which came from the tree builder's unclustered
H-trees (see Clock gating and the clock tree), and routing of runs
rtt_tile-7, rtt_tile-8, rtt_tile-10 and rtt_tile-15 ended with no overflow
and no DRC error, so the
density is kept.

The floorplan script finds the macros by instance name (``u_ray_ram``,
``u_tag_ram``, ``u_node_ram_0`` to ``u_node_ram_3``, ``u_stack_ram_0`` to
``u_stack_ram_3``, each with its macro at ``u_macro``).

Power grid
~~~~~~~~~~

The standard-cell rows get M1 and M2 rails. M5 and M6 straps run over the
whole core and connect to the macros' M4 supply pins. M7 risers join M6 to an
M8 and M9 mesh, which carries the supply from the M9 straps, the block's
supply pins. Signals route on M2 to M7, and M8 and M9 carry nothing else.

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 18 36

   * - Layer
     - Direction
     - Strap width (um)
     - Pitch of a VSS and VDD pair (um)
     - Placement
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - on the row edges
   * - M5
     - vertical
     - 0.12
     - 5.4
     - whole core, with extra pairs at some row ends beside the stack files
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - whole core
   * - M7
     - vertical
     - 0.544
     - 21.6
     - whole core
   * - M8
     - horizontal
     - 1.44
     - 5.0
     - whole core, each bump row in the gap between a VSS and a VDD strap
   * - M9
     - vertical
     - 1.6
     - 21.6
     - whole core, the supply pins

The chip's bumps stand on every other M9 strap of each rail, 40 um apart
along it (see the integration notes, section Power). The M8 pitch is an
eighth of that 40 um, so that the current of every bump enters M8 within
about 1 um of the bump instead of running along M9, which has 0.4 ohm a
square. M8 keeps 1.06 um between straps, because the kit's deck asks for
1 um beside edges longer than 1 um, and stays below its 2 um maximum width.

The node data, ray and tag SRAMs join the grid where the regular M5 straps
cross their M4 supply pins, which run across the macro every 0.77 um. A
stack register file is only 8.36 um wide, so the regular straps would cross
its pins once or twice, and each stack file has its own grid: six M5 pairs
at 1.08 um, which keep 1 um clear of both edges so that the signal pins stay
reachable, and two M7 pairs at 4.32 um, which take the current from M6 up to
M8 over the macro. Each stack file's clock buffer stands at the end of the
row beside its clock pin. Where the nearest regular M5 pair is more than
1 um inside that row end, ``flow/pdn.tcl`` adds an M5 pair there, because
the buffer would otherwise draw its current along up to 4 um of rail.

Static IR drop is limited to 3% of the supply on each rail. In a hierarchy
that limit is divided between the levels, because their drops add. This
block is flat and gets the whole 3% for its own grid. The chip-level grid
above it is outside the block and must be budgeted by the integrator, who
adds its drop to the block's.

Sign-off's IR analysis gives each macro the internal power of its Liberty
view at the workload's activity and adds to it the macro power below. The
views charge 1.345 pJ on each edge of a clock pin, so the clock pins' share
follows the clock gates' duty on the workload (35 to 41% of the cycles for
the single-port SRAMs, 46 to 51% for the stack files' read clocks and 2 to
4% for their write clocks, from the bench's activity). The macro powers
added are:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Macro
     - Power
     - Count
     - Total
   * - ``fakeram_256x128``
     - 2.0 mW
     - 4
     - 8.0 mW
   * - ``fakeram7_64x256``
     - 1.6 mW
     - 1
     - 1.6 mW
   * - ``fakeram7_128x64``
     - 0.8 mW
     - 1
     - 0.8 mW
   * - ``fakeregfile_64x64``
     - 0.6 mW
     - 4
     - 2.4 mW

The standard-cell power comes from the activity of the workload run.

Threshold voltage
~~~~~~~~~~~~~~~~~

Synthesis maps to RVT cells. Repair may swap cells to LVT without limit and
to SLVT only while SLVT cells stay at most 25% of all standard cells. Run
rtt_tile-17 has 110,311 standard cells (89,958 after synthesis), which puts
the cap at 27,577 cells, and 9,376 of them are SLVT (8.5%), as measured by
``flow/check_floorplan.py``. The cap limits how far swaps can
help the select path, the register file reads and the FP32 transform, so
those must meet timing by structure.

Verification
------------

What is compared with the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model in ``model/`` computes every ray's traversal with the
arithmetic and the rules above. Its generator writes each test case into
``tests/cases/``: the nodes, the rays, the expected leaf records of every
ray with the answer that the testbench returns for each leaf, and an index
of the records by ray.

The model chooses its hit answers so that a returned tmax is never below the
largest entry distance ``E`` that the ray meets in any pass. No culling
outcome can then depend on whether a result has arrived, and the L1 latency
changes only when a pass runs, never what it finds. Each ray's sequence of
leaves is therefore independent of the L1 and intersection-unit latencies,
and the testbench compares the following bit for bit:

* the sequence of (node index, type byte) on ``leaf_out`` of each ray, in
  order
* ``leaf_out_tmax``, which must equal the ray's initial tmax or one of the
  values returned for it with hit 1 so far, and never rise
* the set of IDs on ``ray_done``
* RAYS_DONE and LEAVES_OUT at the end of the run

The order between rays, the order of ``node_req`` and CACHE_MISSES depend
on timing and are not compared. Every run ends with a drain check: every
slot FREE (STATUS slots in use 0), every queue empty and every request
answered.

Bench runs
~~~~~~~~~~

The testbench in ``tb/`` has at most twelve runs, which together take less
than 40 s. Its L1 model answers after a random latency, reorders requests
and interleaves the beats of different nodes. Its intersection-unit model
answers every leaf after a random delay, out of order. The port models drive
their inputs a twentieth of a period after each rising edge of ``core_clk``,
and every run checks that no core output changes between rising edges.
Every run also checks that each domain's handshake outputs are 0 at every
clock edge at which that domain is in reset, and that ``leaf_out_slot`` and
``node_req_tag`` bits [7:SLOT_BITS] are 0 in every cycle from power-up.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``test=workload``
     - The sustained traversal workload on a cold cache, compared with the
       model. Prints ``FIGURE cycles N`` and gives the activity for power.
   * - ``test=latency``
     - One ray on a chain of cached nodes, each with one internal child and
       one leaf, ``leaf_out_ready`` held at 1. Prints
       ``FIGURE hit_visit_interval_cycles N``, the longest interval between
       consecutive leaves of the ray. The limit is 18.
   * - ``test=peak``
     - Warm cache, every slot busy, a window of at least 20,000 cycles in
       which rays retire and new rays arrive. Reads NODE_VISITS at both ends
       of the window and prints ``FIGURE peak_visits_per_kcycle N``
       (rounded down). The goal is at least 499. No set of the scene holds
       more than two nodes, so the warm-up requests no node twice and the
       window has no miss.
   * - ``test=reset``
     - Each reset alone and both together, at the minimum length, in
       mid-traffic, from a random start state and in each cycle of an APB
       transfer, followed by an access in the first cycle after the reset
       ends. A core reset in mid-traffic is followed by a new scene at the
       same node addresses. A last phase runs traffic with ``test_mode`` at 1
       and the resets driven through the bypass. The run starts from random
       flip-flop contents (``+verilator+rand+reset+2``). It opens with five
       core resets, each falling between two edges while one of the five
       core handshake outputs is 1, and twelve APB resets at six phases after
       the edge that raised ``apb_pready`` on a read of ID or CONTROL, with
       ``apb_psel`` and ``apb_penable`` held over the next edge.
   * - ``test=backpressure``
     - Long stretches of ``leaf_out_ready``, ``ray_done_ready`` and
       ``node_req_ready`` at 0 on leaf-dense nodes, random
       ``node_fill_valid`` gaps.
   * - ``test=box_edges``
     - Negative directions at halfway values, axis-aligned rays, planes at
       the origin, scales at both exponent limits, exponent sums from 240 to
       254 that must not saturate, overflow on a finite axis. On each axis
       and for both signs of the direction, a base 17 or more binades above
       the step, with tmin or tmax on the plane moved by one BF16 step and
       one step beyond it. A base that cancels a plane's product but for
       2^-8, with tmax on that entry and one step below it. On each axis, an
       offset that is an FP32 tie rounding to even onto a BF16 value, a base
       whose FP32 rounding carry stops one bit below the BF16 bits, and an exit
       whose base lies three binades below the step, each with tmin or tmax on
       the resulting plane and one BF16 step beyond it.
   * - ``test=stack_restart``
     - Stack overflow and drops, restarts with replay, a restart that needs
       a level beyond the sixteenth.
   * - ``test=cache_collide``
     - Three nodes of one set, misses joining entries, a fill completing in
       the C3 of another pass for the same node, two pinned ways and a third
       node, a miss and a fill in the same odd cycle. Pairs of nodes of one
       set whose indices differ only in bit 16 and above miss while both
       entries are open. A scene with four or more nodes in every set meets
       victims, pins and set waits in each set. A scene of twelve alias pairs,
       looked up one ray at a time on a warm path with a fixed L1 latency of
       600 cycles, must hold ``RAYS`` node requests open at once (24 when
       ``RAYS`` is larger) in each of two rounds, whose alias orders are one
       entry apart. In every set, nodes A, B and C are then missed in turn
       with a fixed L1 latency of 400 cycles. C must take A's way as soon as
       A's pin is released, while B is still pending, so its request goes
       out before B's fill returns. Rays that look up C between B's release
       and C's fill must wait for that fill.
   * - ``test=apb``
     - Every register, unmapped addresses, writes to read-only registers,
       root writes in mid-traffic with restarting rays, the same root
       written again over a new scene, accesses during each reset.
   * - ``test=leaf_rules``
     - Results with hit 0 and a small tmax, results out of order, results
       in the cycle that ``leaf_out`` carries the same slot, results for a
       slot with no outstanding leaf or beyond ``RAYS``, rays with a bad
       slot.
   * - ``test=leaf_count``
     - One ray through a scene of six levels in which every node has three
       internal and three leaf children that the ray hits (364 nodes, 1,092
       leaves). The intersection model holds every result until
       ``leaf_out`` has been idle for 500 cycles, then releases them one per
       cycle. ``ray_done`` must come only after the last result, ERRORS
       stays 0, and a second ray in the same slot must see its own tmax.
   * - ``test=retire_order``
     - 1,500 rays of one pass and one leaf each, results 1 to 3 cycles after
       each ``leaf_out`` transfer, and each slot refilled as soon as its ID
       is taken. Every ray must reach ``ray_done`` within 6 x ``RAYS`` + 1
       cycles of its last result. Prints ``FIGURE retire_wait_cycles N``,
       the longest wait.

The RTL checks that no single-port macro sees two accesses in one cycle
(for example ``!(lk_valid && odd)`` in the node cache and the intake and
retire check at the top). The macro models hold their read data and their
contents while their clock stands still, as they do with the enable low.

Other checks
~~~~~~~~~~~~

Beside the sign-off command, the project runs a scan shift simulation
through every chain, a short four-state simulation (Icarus) in which no
control output (``ray_in_ready``, ``node_req_valid``, ``node_fill_ready``,
``leaf_out_valid``, ``ray_done_valid``, ``apb_pready``, ``apb_pslverr``) is
unknown after each reset, and a script for each target that the command
does not measure. The run records carry a table of the worst slack and the
longest net of each register-file port at SS and FF.

References
----------

* Caura-RTT requirements.
* Caura-RTT architecture, sections Pipeline, Node cache, Short stack and
  restart, Floorplan and Budgets.
* Caura-RTT design review of the architecture.
* H. Ylitie, T. Karras, S. Laine, "Efficient Incoherent Ray Traversal on
  GPUs Through Compressed Wide BVHs", HPG 2017, section 3.
* S. Laine, "Restart Trail for Stackless BVH Traversal", HPG 2010,
  section 3.
