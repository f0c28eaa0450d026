Caura-RTT integration
=====================

``rtt_tile`` is delivered as a flat ASAP7 hard macro, one for each shader
cluster. You place it between the dispatch block and the L1 on its south
side and the intersection unit on its east side. Its behaviour at the ports
is given in the Caura-RTT interface document.

Views
-----

``make handoff`` builds every view from the routed block into
``build/handoff/``. ``<corner>`` is ``slow`` (SS, 0.63 V, 100 C) or
``fast`` (FF).

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - View
     - File
     - Use
   * - Layout
     - ``rtt_tile.gds``
     - chip assembly
   * - Abstract
     - ``rtt_tile.lef``
     - chip floorplan and routing
   * - Timing model
     - ``rtt_tile_<corner>.lib``
     - chip timing
   * - Netlist
     - ``rtt_tile.v``
     - chip simulation and LVS, with the scan chains stitched
   * - Parasitics
     - ``rtt_tile.spef``
     - flat timing of the chip across the block (the kit has one set of
       extraction rules, so one file serves both corners)
   * - Constraints
     - ``rtt_tile.sdc``
     - the block's own constraints. Set the environment variable
       ``SIGNOFF_MODE`` to ``func`` or ``shift`` before you read it.

The timing models are written from the routed block with its propagated
clock tree and extracted parasitics, one corner per session, and without the
block's input driving cell, because your own driver is in front of each pin.

The SRAM macros of the kit have no layout, so their cells are empty in the
GDS, and their timing comes from typical-only views. Timing figures of
paths through the SRAMs are therefore estimates.

Pins
----

Signal pins are on M5 along the south edge and on M4 along the east and west
edges. The north edge has none. The LEF gives every position.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Pins
     - Order
   * - South
     - 598
     - West to east: ``ray_in_*``, ``node_req_*``, ``node_fill_*``. This is
       the pin order of the dispatch block and the L1, so you can abut
       them without crossing wires.
   * - East
     - 158
     - South to north: ``leaf_out_*``, ``leaf_res_*``, ``ray_done_*``, above
       the node data SRAMs.
   * - West
     - 119
     - North to south: ``apb_p*``, ``core_clk``, ``apb_clk``, ``core_rst_n``,
       ``apb_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``.

The block routes its signals on M1 to M7 and uses M8 and M9 for power, so
you must not route chip signals across it.

Power
-----

The supply pins are the M9 straps of ``VDD`` and ``VSS``, 1.6 um wide at a
21.6 um pitch. The block's IR drop is analysed with the supply fed at points
on every other strap of each rail, 40 um apart along it, which stand for the
chip's bumps over the block. Your chip grid must feed the block at least that
densely, or the block's drop must be analysed again with your feed points.

The static IR drop limit of 3% per rail is the block's own share, from the
straps down to its cells. The drop of the chip grid down to the straps adds
to it, so the chip level needs its own share of the chip's total IR-drop
budget.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Pin
     - Requirement
     - Notes
   * - ``core_clk``
     - 937.5 ps, 10 ns in shift
     - Clocks everything but the APB slave. The clock tree inside is built
       for an insertion delay of about 300 ps at SS.
   * - ``apb_clk``
     - 5 ns, 10 ns in shift
     - Asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - low for at least 32 ``core_clk`` cycles (30 ns)
     - Clears the rays in flight, the cache, the queues, CONTROL, ROOT and
       the counters. The APB side keeps running and answers core-register
       accesses with ``apb_pslverr`` until the core is out of reset.
   * - ``apb_rst_n``
     - low for at least 4 ``apb_clk`` cycles (20 ns)
     - Clears the APB slave only. Core traffic goes on, and CONTROL, ROOT
       and the counters keep their values.

Both resets are active low and assert asynchronously. Both clocks must run
while either reset is low. You must drive ``core_rst_n`` from the same reset
as the dispatch block, the L1 and the intersection unit, because the block
relies on no response to an old request arriving after a core reset.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Outside the block (input and output delay)
   * - South (``ray_in``, ``node_req``, ``node_fill``)
     - 375 ps of 937.5 ps
   * - East (``leaf_out``, ``leaf_res``, ``ray_done``)
     - 470 ps of 937.5 ps
   * - West (``apb_p*``)
     - 2.25 ns of 5 ns

Every budget is counted from the mean clock arrival at the block's port
registers, which lie within 30 ps of it. Your clock tree must therefore
balance the neighbouring registers against that arrival, not against the
clock pin.

Scan
----

The block has 16 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``
with at most 1,000 flip-flops. Chain 0 is clocked by ``apb_clk`` and chains
1 to 15 by ``core_clk``. Shift runs at 100 MHz on both clock pins with
``scan_en`` and ``test_mode`` at 1. With ``test_mode`` at 1 the reset pins
drive the reset nets directly, past the synchronizers, so your tester
controls the resets. In functional operation both pins must be held at 0.

In a capture cycle, pulse ``core_clk`` and ``apb_clk`` one at a time, never
both in one cycle. The two clock trees differ in insertion delay by about
300 ps, and the paths between the clocks are timed as asynchronous
crossings in every mode, with no hold check, so a capture that pulses both
clocks together can catch a crossing's new value instead of its old one.
Mask the crossing endpoints in the pattern generator if your tester cannot
pulse the clocks apart.

RAYS
----

``RAYS``, the number of ray slots, is fixed when the macro is built. Its
value is recorded in the run records, and software reads it in bits [7:0]
of the ID register. Another value needs another build of the block.

Tie-offs
--------

``node_req_tag[7:SLOT_BITS]`` and ``leaf_out_slot[7:SLOT_BITS]`` are
constant 0, because tags and slots are below ``RAYS`` (``SLOT_BITS`` is 5 for
``RAYS`` from 17 to 32), and the receiving blocks can treat them as
constants. All eight
bits of ``node_fill_tag``, ``leaf_res_slot`` and the slot field of
``ray_in_data`` are used, so connect them in full. ``leaf_res_type`` is not
used by the block and may be tied to 0.
