Caura-RTT interface
===================

``rtt_tile`` meets the dispatch block and the L1 on its south edge, the
intersection unit on its east edge, and the APB, clocks, resets and scan on
its west edge. Every port on the south and east edges is synchronous to
``core_clk`` and every APB port to ``apb_clk``. The arithmetic, the
traversal rules and the cache behaviour behind these ports are given in the
Caura-RTT specification.

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Name
     - Value
     - Meaning
   * - ``RAYS``
     - 16 to 32, planned 24
     - Number of ray slots, readable in the ID register
   * - ``SLOT_BITS``
     - ``$clog2(RAYS)``
     - Bits needed for a slot number or a request tag
   * - ``SCAN_CHAINS``
     - 16
     - Width of ``scan_in`` and ``scan_out``

Ports
-----

South edge
~~~~~~~~~~

The pins are ordered west to east as listed.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ray_in_valid``
     - in
     - 1
     - core
     - A ray record is offered.
   * - ``ray_in_ready``
     - out
     - 1
     - core
     - The tile can take a ray. Driven from a register, gated by the core
       reset.
   * - ``ray_in_data``
     - in
     - 288
     - core
     - Ray record, see `Ray record`_.
   * - ``node_req_valid``
     - out
     - 1
     - core
     - A node request is offered.
   * - ``node_req_ready``
     - in
     - 1
     - core
     - The L1 takes the request.
   * - ``node_req_index``
     - out
     - 32
     - core
     - Node index in 64-byte units (byte address = index x 64).
   * - ``node_req_tag``
     - out
     - 8
     - core
     - Miss-table entry number. Bits [7:SLOT_BITS] are 0.
   * - ``node_fill_valid``
     - in
     - 1
     - core
     - A fill beat is offered.
   * - ``node_fill_ready``
     - out
     - 1
     - core
     - The tile can take a fill beat.
   * - ``node_fill_data``
     - in
     - 256
     - core
     - Half a node. Beat 0 carries bytes 0 to 31 and beat 1 bytes 32 to 63,
       byte ``b`` of the beat at bits [8b+7:8b].
   * - ``node_fill_tag``
     - in
     - 8
     - core
     - Tag of the request that the beat answers.

East edge
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``leaf_out_valid``
     - out
     - 1
     - core
     - A leaf record is offered.
   * - ``leaf_out_ready``
     - in
     - 1
     - core
     - The intersection unit takes the record.
   * - ``leaf_out_node``
     - out
     - 32
     - core
     - Node index of the leaf (child base + child number).
   * - ``leaf_out_tmax``
     - out
     - 32
     - core
     - FP32 tmax of the slot in the cycle the record was loaded into the
       output register.
   * - ``leaf_out_type``
     - out
     - 8
     - core
     - The child's type byte (0x01 to 0x7F, the primitive count).
   * - ``leaf_out_slot``
     - out
     - 8
     - core
     - Slot of the ray. Bits [7:SLOT_BITS] are 0.
   * - ``leaf_res_valid``
     - in
     - 1
     - core
     - A leaf result is presented. There is no ready.
   * - ``leaf_res_hit``
     - in
     - 1
     - core
     - 1 when the leaf gave a closer hit.
   * - ``leaf_res_tmax``
     - in
     - 32
     - core
     - FP32 distance of the hit, read only when ``leaf_res_hit`` is 1.
   * - ``leaf_res_slot``
     - in
     - 8
     - core
     - Slot of the ray, as sent in ``leaf_out_slot``.
   * - ``leaf_res_type``
     - in
     - 8
     - core
     - Echo of the type byte. Not used by the tile.
   * - ``ray_done_valid``
     - out
     - 1
     - core
     - A finished ray's ID is offered.
   * - ``ray_done_ready``
     - in
     - 1
     - core
     - Dispatch takes the ID.
   * - ``ray_done_id``
     - out
     - 24
     - core
     - Ray ID from the ray record.

West edge
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``apb_psel``
     - in
     - 1
     - apb
     - APB select.
   * - ``apb_penable``
     - in
     - 1
     - apb
     - APB access phase.
   * - ``apb_pwrite``
     - in
     - 1
     - apb
     - 1 for a write.
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - Byte address. Bits [1:0] are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - apb
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - apb
     - Read data.
   * - ``apb_pready``
     - out
     - 1
     - apb
     - Ends the access.
   * - ``apb_pslverr``
     - out
     - 1
     - apb
     - Error, valid with ``apb_pready``.
   * - ``core_clk``
     - in
     - 1
     - 
     - Core clock, 937.5 ps.
   * - ``apb_clk``
     - in
     - 1
     - 
     - APB clock, 5 ns, asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low.
   * - ``scan_en``
     - in
     - 1
     - async
     - Scan shift enable, also the test enable of every clock gate. 0 in
       ``func``. Change it at least 937.5 ps away from every rising edge of
       either clock.
   * - ``test_mode``
     - in
     - 1
     - async
     - 1 in ``shift``, 0 in ``func``. While it is 1, the output of each
       reset synchronizer follows its reset pin directly, so that the
       scan tester controls the resets.
   * - ``scan_in``
     - in
     - 16
     - both
     - Chain inputs. Unused in the RTL, connected by scan insertion.
   * - ``scan_out``
     - out
     - 16
     - both
     - Chain outputs. 0 in the RTL, driven by the chains after insertion.

Constant and unused bits
~~~~~~~~~~~~~~~~~~~~~~~~

``node_req_tag[7:SLOT_BITS]`` and ``leaf_out_slot[7:SLOT_BITS]`` are always 0,
because tags and slots are below ``RAYS``. ``leaf_res_type`` is not used. All
eight bits of ``leaf_res_slot``, ``node_fill_tag`` and the slot field of
``ray_in_data`` are compared, so a value of ``RAYS`` or above is recognized.
These bits are listed with this reason in the sign-off configuration.

Transfers
---------

A valid/ready transfer takes place at a rising edge of ``core_clk`` at which
valid and ready are both 1. Once the sender raises valid, it must hold valid
and the payload unchanged until the transfer, and it must not wait for ready
before raising valid. The tile keeps these rules on ``node_req``,
``leaf_out`` and ``ray_done``, and expects them on ``ray_in`` and
``node_fill``. The tile's ready outputs do not depend on valid in the same
cycle, and a ready can fall without a transfer.

* ``ray_in``: the tile takes one ray every two cycles on average. A ray
  taken in an even cycle can be followed by one in the next odd cycle, but
  a ray taken in an odd cycle never by one in the next even cycle.
  ``ray_in_ready`` is 1 only while the core is out of reset, CONTROL.ENABLE
  is 1, no root change is pending and the intake register can take a ray.
  It does not depend on whether the slot in the record is free.
* ``node_fill``: each beat is written on an odd cycle, and a beat taken in
  an even cycle can be followed by one in the next odd cycle, but a beat
  taken in an odd cycle never by one in the next even cycle. For each
  request, beat 0 must come before beat 1. Beats of different requests may
  interleave.
* ``node_req``: the L1 must answer each request with exactly two beats that
  carry its tag. A tag is not sent again before both beats of its last
  request have been taken.
* ``leaf_res``: there is no ready. Each result is presented for one cycle
  with ``leaf_res_valid`` at 1, and a result can come in every cycle. The
  tile takes it in every cycle that the core is out of reset. The
  intersection unit returns exactly one result for each ``leaf_out``
  transfer, in any order. At most 255 leaves of one slot are queued or sent
  without a result: a ray with 250 or more is not selected until results
  bring the number back to 249. The intersection unit must therefore return
  each result without waiting for later ``leaf_out`` transfers of the same
  ray.
* ``ray_done``: one transfer for each ray that was accepted with a valid
  slot, in any order, except rays lost in a core reset.

Record layouts
--------------

Ray record
~~~~~~~~~~

Bits [255:0] are the word written to the ray SRAM. Every FP32 field is IEEE
binary32.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - origin x
     - FP32
   * - [63:32]
     - origin y
     - FP32
   * - [95:64]
     - origin z
     - FP32
   * - [127:96]
     - inverse direction x
     - FP32, plus or minus infinity for a zero direction component
   * - [159:128]
     - inverse direction y
     - FP32
   * - [191:160]
     - inverse direction z
     - FP32
   * - [223:192]
     - tmin
     - FP32
   * - [247:224]
     - ID
     - returned on ``ray_done_id``
   * - [255:248]
     - slot
     - chosen by dispatch, below ``RAYS`` and free
   * - [287:256]
     - tmax
     - FP32, initial tmax

Node
~~~~

A node is 64 bytes. Byte ``b`` is at bits [8b+7:8b] of the 512-bit node, and
multi-byte fields are little-endian, so the reference point x is bits
[31:0].

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Bytes
     - Field
     - Meaning
   * - 0 to 3
     - ``p.x``
     - FP32 reference point
   * - 4 to 7
     - ``p.y``
     - FP32
   * - 8 to 11
     - ``p.z``
     - FP32
   * - 12
     - ``e.x``
     - biased scale exponent, scale 2^(e-127)
   * - 13
     - ``e.y``
     - 
   * - 14
     - ``e.z``
     - 
   * - 15
     - reserved
     - ignored
   * - 16 to 19
     - child base
     - node index of child 0, child ``i`` at child base + ``i``
   * - 20 to 25
     - type 0 to 5
     - type byte of each child
   * - 26 to 27
     - reserved
     - ignored
   * - 28 + 6i + (0, 1, 2)
     - ``q_lo`` x, y, z of child ``i``
     - 8-bit unsigned low plane, ``i`` = 0 to 5
   * - 28 + 6i + (3, 4, 5)
     - ``q_hi`` x, y, z of child ``i``
     - 8-bit unsigned high plane

The layout follows the compressed wide BVH of Ylitie, Karras and Laine,
"Efficient Incoherent Ray Traversal on GPUs Through Compressed Wide BVHs"
(HPG 2017), section 3.

Type byte
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Value
     - Meaning
   * - 0x00
     - Empty child, never hit.
   * - 0x01 to 0x7F
     - Leaf holding that many primitives. Sent on ``leaf_out``.
   * - 0x80 to 0xFF
     - Internal node. Bits [6:0] are ignored.

Leaf fields
~~~~~~~~~~~

``leaf_out_node`` is the child base of the visited node plus the child
number, modulo 2^32. ``leaf_out_tmax`` is the slot's tmax in the register
file during the cycle the record was loaded into the output register. It
includes every result written before that cycle and none written in it.

A result with ``leaf_res_hit`` at 1 sets the slot's tmax to
``leaf_res_tmax`` when that is below the stored tmax in FP32 order, and
leaves it unchanged otherwise. A result with ``leaf_res_hit`` at 0 never
changes tmax, whatever ``leaf_res_tmax`` holds. FP32 order is the IEEE 754
comparison of the values as received: subnormals compare by value, and -0
equals +0. tmax is stored and sent on ``leaf_out_tmax`` as received. Either
way the slot's outstanding-leaf count falls by one. A result for a slot of
``RAYS`` or above, or for a slot with no outstanding leaf, is ignored and
counted in ERRORS.

A result presented in cycle ``t`` is written into the register file at the
end of cycle ``t+1``. Every read from cycle ``t+2`` on sees it, and reads up
to ``t+1`` see the old value.

APB registers
-------------

The slave follows APB without ``pstrb`` and ``pprot``. ID is answered in the
APB domain. Every other register is in the core domain and is reached
through a four-phase request and acknowledge handshake. A read returns a
snapshot taken in the core domain when the core takes the request. A write to
CONTROL or ROOT is written into the core registers in that same core cycle,
before ``apb_pready`` rises. For ROOT this sets the root change pending, and
the new root is used later (see `Root change`_).

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 
     - [7:0] ``RAYS``, [15:8] version 0x01, [31:16] 0x5254
   * - 0x04
     - CONTROL
     - RW
     - 0
     - [0] ENABLE, intake enable. [31:1] read 0, writes ignored.
   * - 0x08
     - ROOT
     - RW
     - 0
     - [31:0] root node index. A write requests a root change. A read
       returns the last value written.
   * - 0x0C
     - STATUS
     - RO
     - 0
     - [0] root change pending. [13:8] slots in use (not FREE). Other
       bits 0.
   * - 0x10
     - RAYS_DONE
     - RO
     - 0
     - Rays whose ID entered the ``ray_done`` queue.
   * - 0x14
     - NODE_VISITS
     - RO
     - 0
     - Passes that hit in the cache and reach C14, replays included.
   * - 0x18
     - CACHE_MISSES
     - RO
     - 0
     - Misses that open a miss-table entry. Joins and set waits are not
       counted.
   * - 0x1C
     - LEAVES_OUT
     - RO
     - 0
     - ``leaf_out`` transfers.
   * - 0x20
     - STACK_DROPS
     - RO
     - 0
     - Stack entries dropped by a push onto a full ring.
   * - 0x24
     - RESTARTS
     - RO
     - 0
     - Restarts from the root.
   * - 0x28
     - ERRORS
     - RO
     - 0
     - Trail-depth errors plus ignored leaf results.
   * - 0x2C
     - DROPPED_FILLS
     - RO
     - 0
     - Fill beats whose tag matches no open miss-table entry.
   * - 0x30
     - BAD_RAYS
     - RO
     - 0
     - Rays discarded because their slot was ``RAYS`` or above or not FREE.

Counters are 32 bits, wrap, and are cleared only by the core reset.
CONTROL, ROOT and the counters keep their values through an APB reset.

Access timing and errors
~~~~~~~~~~~~~~~~~~~~~~~~

``apb_prdata`` is driven from a register, and ``apb_pready`` and
``apb_pslverr`` from registers gated by the APB reset, so every access has
at least one wait state. The counts below
run from the first cycle of the access phase, with the slave idle.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Access
     - ``apb_pslverr``
     - Wait states
   * - ID, read or write
     - 0
     - 1
   * - Address 0x34 or above, read or write
     - 1
     - 1
   * - Core register, core out of reset
     - 0
     - 4
   * - Core register, core in reset as seen by the APB side
     - 1
     - 1

A core-register access takes four wait states because the request is
registered in the first access-phase cycle and then passes two
``core_clk`` synchronizer flops and the acknowledge flop (three core
cycles, at most 2.82 ns), two ``apb_clk`` synchronizer flops and the
``apb_pready`` register. A synchronizer flop that resolves late can add one
wait state in silicon, so a master must wait for ``apb_pready`` and not
count cycles.

After a core-register access the slave waits for the acknowledge to fall
before it takes the next access. An access whose setup phase is in the
cycle right after such an access gets one more wait state. With one idle
cycle between the two, the counts of the table hold. An access refused at
once because the core is in reset starts no handshake, so the next access
gets no extra wait state.

If the core enters reset during a core-register access, the access ends with
``apb_pslverr`` at most three ``apb_clk`` cycles after ``core_rst_n`` falls,
unless the acknowledge had already reached the APB side, in which case it
ends normally.

Writes to RO registers are ignored without an error and take the wait
states of their register. ``apb_prdata`` is 0 for an access that ends with
an error. In a write it carries the value that the register held before the
write, and the master ignores it.

Root change
~~~~~~~~~~~

A write to ROOT sets the root change pending in the core cycle in which it
reaches the core registers, and ``ray_in_ready`` is 0 from the next
``core_clk`` edge. A ray taken up to that edge keeps the old root. When no
slot is in use, the intake register is empty and no miss-table entry is
open, the new root takes effect and the pending flag falls at the same edge.
The cache is cleared in the next cycle, and intake resumes after it. The
cache is cleared also when the value written equals the current root. If
ROOT is written again while a change is pending, the last value written
takes effect, once.

Collisions and order
--------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Register-file writes to one slot in one cycle
     - The intake port writes only FREE slots and the other two ports only
       slots in use, so intake never meets them. The writeback (node
       pointer) and a leaf result (tmax) on the same slot both take
       effect. A read in the cycle of a write returns the old value.
   * - Ray SRAM
     - Even cycles: pass read in C2. Odd cycles: intake write, or else the
       retire read. Intake goes first. Slots in RETIRE are read in turn, in
       slot order after the slot read last. With ``ray_done_ready`` at 1, a
       ray whose traversal has ended gets its ID offered on ``ray_done`` at
       most 6 x ``RAYS`` + 1 cycles (97 at ``RAYS`` = 16) after its last leaf
       result is presented.
   * - Tag SRAM
     - Even cycles: lookup read in C2. Odd cycles: tag write of a miss in C3.
       Only one pass is in C3 at a time.
   * - Data SRAMs
     - Even cycles: pass read in C4. Odd cycles: fill write of one beat.
   * - Stack SRAMs
     - Reads on the read port in C1 and C14. Pushes on the write port in
       C16 and C17, each read and write cycle belonging to one pass. One
       slot never has a push and a read in the same cycle, because it has
       one pass in flight.
   * - Second miss on a node with an open entry
     - The pass joins the entry and parks. No request is sent.
   * - Fill completing in the C3 of a pass for the same node
     - Counts as a hit. The pass reads the new line in C4.
   * - Miss in a set whose fill completes in the same cycle
     - The completing way counts as pinned and is not chosen as victim.
   * - Leaf result for a slot whose pass is in flight
     - Applied two cycles after it is presented. The pass's cull read sees
       it when C12 falls in cycle ``t+2`` or later.
   * - Leaf result in the same cycle as a ``leaf_out`` record of that slot
     - ``leaf_out_tmax`` carries the value before the result.
   * - Several results for one slot
     - Applied in order of arrival, one per cycle. tmax ends at the
       smallest returned value with hit 1.
   * - Leaf result for a slot with no outstanding leaf or of ``RAYS`` or above
     - Ignored and counted in ERRORS.
   * - Ray with a slot of ``RAYS`` or above, or not FREE
     - Accepted, discarded and counted in BAD_RAYS, with no ``ray_done``.
       The ray already in that slot is not affected.
   * - Ray for a slot whose ID is in the ``ray_done`` queue but not yet
       transferred
     - The slot is FREE inside the tile, so the ray is taken normally.
       Dispatch must not send it, because it cannot yet know the slot is
       free.
   * - Fill beat whose tag matches no open entry
     - Accepted, dropped and counted in DROPPED_FILLS.
   * - ROOT written during traffic
     - See `Root change`_.
   * - APB access when a core reset asserts
     - Ends with ``apb_pslverr``, or normally when the core had already
       acknowledged it (see `Access timing and errors`_). A write is cleared
       by the reset either way.
   * - APB access when an APB reset asserts
     - Abandoned. Whether a write that the core had already seen takes
       effect is free.

Resets
------

Both clocks must run while either reset is asserted. Each reset asserts
asynchronously and is released through a two-flop synchronizer. A domain
leaves reset at the second rising edge of its clock at which its reset port
is sampled high, and the cycle that begins at that edge is its cycle 0. This
holds with ``test_mode`` at 0. With ``test_mode`` at 1 the synchronizers are
bypassed and each domain's reset follows its pin.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Item
     - ``core_rst_n``
     - ``apb_rst_n``
   * - Minimum length
     - 32 ``core_clk`` cycles (30 ns)
     - 4 ``apb_clk`` cycles (20 ns)
   * - Clears
     - slots, pipeline, queues, miss table, cache, stack and trail state,
       CONTROL, ROOT, counters
     - APB slave and its synchronizers
   * - Keeps
     - the APB slave
     - CONTROL, ROOT, counters and all core traffic
   * - South and east ports during the reset
     - ``ray_in_ready``, ``node_fill_ready``, ``node_req_valid``,
       ``leaf_out_valid`` and ``ray_done_valid`` fall when ``core_rst_n``
       falls, without waiting for a clock edge, and are 0 at every
       ``core_clk`` edge until cycle 0, the first edge of the reset
       included. ``leaf_res`` is ignored. Payload outputs are undefined.
     - Not affected.
   * - APB during the reset
     - ID is answered. Every other access ends with ``apb_pslverr``.
     - ``apb_pready`` and ``apb_pslverr`` fall when ``apb_rst_n`` falls
       and are 0 at every ``apb_clk`` edge until the reset ends, so no
       access ends during the reset. ``apb_prdata`` is 0 from the first
       ``apb_clk`` edge of the reset. The APB master is expected to be in
       reset too.
   * - First cycle after the reset
     - Cycle 0 is even. ``node_fill_ready`` is 1 in cycle 0 or 1, and a beat
       offered then is taken and counted in DROPPED_FILLS. A leaf result in
       cycle 0 is taken and counted in ERRORS. ``ray_in_ready`` stays 0 until
       CONTROL.ENABLE is written 1.
     - An access whose setup phase is in cycle 0 is served normally.

The APB side sees the core enter reset at most three ``apb_clk`` cycles after
``core_rst_n`` falls, and sees it leave at most three ``apb_clk`` cycles
after the core's cycle 0. An access to a core register that starts inside
either window may be served or may end with ``apb_pslverr``. Every access
that starts later goes by the table above. An access starts at the first
``apb_clk`` edge of its setup phase.

``apb_clk`` may stop while no access is in progress and neither reset is
asserted.

Rays in flight at a core reset are lost and get no ``ray_done``. Because the
dispatch block, the L1 and the intersection unit are reset by the same
``core_rst_n``, no request or result from before the reset arrives after it.
After an APB reset, a core write that was in flight may or may not have taken
effect, and software that needs to know reads the register back.
