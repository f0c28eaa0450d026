Caura-RTT integration
=====================

``rtt_tile`` is delivered as a flat ASAP7 hard macro, one for each shader
cluster, 251.91 um wide and 167.94 um tall. You place it with its long edge
to the south, between the dispatch block and the L1 on that side, and with
its east edge toward the intersection unit. The west edge carries the APB
port, the clocks, the resets and scan. Its behaviour at the ports is given in
the Caura-RTT interface document. Release 1.2's layout and views come from
run rtt_tile-17, a ``make signoff`` of commit 923cf93 from an empty build
folder, and every figure below is that run's unless a row says otherwise.

Release 1.2
-----------

Release 1.2 is a new layout. Run rtt_tile-15 placed and routed the RTL that
carries the port changes below (``base/rtt_tile-15/``). Run rtt_tile-17
synthesized the same RTL again, checked that the netlist is the one that
layout was made from, and then changed threshold-voltage flavours only, to
balance the port registers' clocks and to repair hold, before it wrote the
views. The outline, the pins and the supply straps are those of release 1.1, and the LEF differs from release 1.1's only in its first lines and in the extent of its threshold-voltage layers. What changed for you:

- Every view was written from the new layout. The views name run
  rtt_tile-17 and commit 1c44c7d in their first lines.
- A slot keeps at most 255 leaves without a result, and a ray with 250 or
  more is not selected until results bring it back to 249. The
  intersection unit must therefore return each result without waiting for
  later ``leaf_out`` transfers of the same ray.
- Finished rays are retired in turn. With ``ray_done_ready`` at 1, a ray's
  ID is offered at most 6 x ``RAYS`` + 1 cycles (97) after its last leaf
  result.
- The handshake outputs fall with their reset pin, without waiting for a
  clock edge, so no port takes part in a transfer at the first clock edge of
  a reset.
- ``node_req_tag[7:4]`` and ``leaf_out_slot[7:4]`` are 0 from reset on.
- The constraints come as one file for each mode and corner, with the port
  delays resolved at that corner (Reading the views). ``scan_en`` is timed
  in ``shift`` as an asynchronous input, at most 937.5 ps from its pin.
- Every port register arrives within the specification's 30 ps of the register that the port budgets count from, at SS and FF (Clocks).
- Hold is met at every endpoint, at worst +5.0 ps at FF, but 98 endpoints at FF and 2 at SS lie under the specification's 15 ps margin (Port budgets).

The Caura-RTT interface document gives the port rules in sections
Transfers, Collisions and order, Resets, and Constant and unused bits.

Views
-----

``make handoff-eco`` builds the views from the ECO's final database, the one
that sign-off judges, into ``build/handoff/``. ``make handoff`` builds them
from the flow's final database before the ECO. Set ``HANDOFF_RUN`` to the
name of the run, because every view names it in its first lines. The same
lines name the commit of the design sources, which is the last commit that
changed ``rtl/``, ``flow/``, ``Makefile`` or ``design.json``, and not the
commit at which the run was made. Run rtt_tile-17, for example, was made at
commit 923cf93, and its views name commit 1c44c7d. Commits that change only
documents or views therefore leave the views as they are. ``make views``
copies the seven small views into ``views/``, where they are committed. The
layout, the netlist and the parasitics are never committed, so you take them
from the build folder of the release run.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - File
     - Use
   * - Layout
     - ``rtt_tile.gds``
     - chip assembly
   * - Abstract
     - ``rtt_tile.lef``
     - chip floorplan and routing
   * - Timing models
     - ``rtt_tile_slow.lib``, ``rtt_tile_fast.lib``
     - chip timing at SS (0.63 V, 100 C) and FF
   * - Netlist
     - ``rtt_tile.v``
     - chip simulation and LVS, with the scan chains stitched
   * - Parasitics
     - ``rtt_tile_slow.spef``, ``rtt_tile_fast.spef``
     - flat timing of the chip across the block
   * - Constraints
     - ``rtt_tile_func_slow.sdc``, ``rtt_tile_func_fast.sdc``,
       ``rtt_tile_shift_slow.sdc``, ``rtt_tile_shift_fast.sdc``
     - the block's own constraints, one file for each mode and corner

Reading the views
~~~~~~~~~~~~~~~~~

The GDS holds the block's cells, wires and vias. The SRAM macros of the kit
have no layout, so their cells are empty in it.

The LEF is written by OpenROAD's ``write_abstract_lef`` and then edited by
``flow/handoff.tcl``. It gives every signal pin at the place and on the layer
where the floorplan put it, the supply straps of ``VDD`` and ``VSS`` on M8
and M9 as pins, and one obstruction over the whole die on each of M1 to M7.
M8 and M9 carry no obstruction, so that your grid can reach the straps.

The timing models are written from the routed block with its propagated
clock tree and extracted parasitics, one corner per OpenROAD session, in the
``func`` mode and without the block's input driving cell, because your own
driver stands in front of each pin. The block's clock tree is counted in the
arcs, which start at the block's clock pins, so your clock tree ends at those
pins. Each library names its run and the commit of its design sources in its
``comment`` attribute.

The netlist is the flat final netlist of the block, without supply pins.

The kit has one set of extraction rules, so the two SPEF files are the same
extraction under the name of each corner.

The constraints are written from the block's own constraints
(``flow/rtt_tile.sdc``) as OpenROAD reads them in each mode, and they source
nothing. In the block's constraints every port budget counts from the clock
arrival at the port register nearest the mean arrival. In the hand-off files
that arrival is resolved into plain ``set_input_delay`` and
``set_output_delay`` values, one file for each mode and corner. An input
delay is the budget plus the reference register's arrival at that corner,
and an output delay is the budget minus it, with ``-max`` taking the late
arrival and ``-min`` the early one. The first lines of each file name the
register and its arrivals. Time each corner with its own file, because the
SS file timed at FF reads input hold about 165 ps better and output
hold about 165 ps worse than the block has.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 46 10 10

   * - Mode
     - Clock
     - Corner
     - Reference register (clock pin)
     - Late (ps)
     - Early (ps)
   * - ``func``
     - ``core_clk``
     - SS
     - ``u_box_lanes.tmax_cull[6]$_DFF_P_``
     - 464.1
     - 408.8
   * - ``func``
     - ``core_clk``
     - FF
     - ``u_ray_intake.ray_q[275]$_DFFE_PP_``
     - 276.8
     - 244.3
   * - ``func``
     - ``apb_clk``
     - SS
     - ``u_apb_slave.u_core_reset_sync.q$_SDFF_PP0_``
     - 80.1
     - 68.2
   * - ``func``
     - ``apb_clk``
     - FF
     - ``u_apb_slave.req_wdata[29]$_DFFE_PP_``
     - 46.6
     - 40.0

For example, ``ray_in_valid`` in ``func`` gets an input delay of
375 + 464.1 = 839.1 ps (``-max``) and 408.8 ps
(``-min``) at SS, and 375 + 276.8 = 651.8 ps and
244.3 ps at FF. The ``shift`` files name the same registers and arrivals. The figures above are the first lines
of run rtt_tile-17's hand-off constraints.

The files of each corner were compared with the block's own constraints on
release 1.0's routed database (commit 77d886e), timed flat with the final
netlist and its extraction, one corner a session. At FF both read the same
core input and output hold, ``ray_in_valid`` hold and core input setup, and
at SS they matched within 0.1 ps on every row compared. This comparison has
not been repeated on release 1.2's layout.

Port table
~~~~~~~~~~

The Caura-RTT ports document lists every port with its direction, width,
edge, layer, position, clock and budget. ``make ports`` writes it from the
final database (``PORTS_DB``, by default the ECO's).

Pins
----

Signal pins are on M5 along the south edge and on M4 along the east and west
edges, spread evenly over each group. The north edge has no pin. The
positions below are those of run rtt_tile-17's LEF.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Pins
     - Order
   * - South
     - 598
     - West to east: ``ray_in`` (valid, ready, data bit 0 first) from
       x = 38.7 to 137.3 um, ``node_req`` (valid, ready, index,
       tag) from 137.7 to 151.7 um, ``node_fill`` (valid,
       ready, tag, data) from 152.0 to 248.5 um. This is
       the pin order of the dispatch block and the L1, so you can abut them
       without crossing wires. The two halves of ``node_fill_data`` lie under
       the two pairs of node data SRAMs.
   * - East
     - 158
     - South to north: ``leaf_out``, ``leaf_res``, ``ray_done``, from
       y = 88.4 to 165.5 um, above the node data SRAMs. The
       intersection unit must present its pins in the same order.
   * - West
     - 119
     - North to south: ``apb_paddr``, ``apb_penable``, ``apb_prdata``,
       ``apb_pready``, ``apb_psel``, ``apb_pslverr``, ``apb_pwdata``,
       ``apb_pwrite``, ``core_clk``, ``apb_clk``, ``core_rst_n``,
       ``apb_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``,
       from y = 165.3 down to 51.4 um.

Within a bus, bit 0 comes first in the order of the edge. The exact position
of every bus is in the Caura-RTT ports document and in the LEF.

Keep-outs and upper metal
-------------------------

The block routes its signals on M2 to M7 and obstructs M1 to M7 over the
whole die, so you must not route chip signals across it. The die includes a
margin of 3.24 um at the west and east and 2.16 um at the south
and north outside the rows. Inside, every macro has a 2 um placement
keep-out, which is the block's own concern.

M8 and M9 carry only the block's supply straps. The figures below are
those of the LEF of run rtt_tile-17:

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Layer
     - Direction
     - Straps
   * - M9
     - vertical
     - ``VDD`` 11 straps with left edges at x = 11.44 + 21.6 k um, ``VSS``
       12 straps at x = 7.84 + 21.6 k um, each from y = 2.151 to 165.789 um
   * - M8
     - horizontal
     - ``VDD`` 32 straps, 1.44 um wide, with lower edges at y = 7.68 + 5.0 k
       um from x = 6.756 to 244.9 um, and ``VSS`` 32 straps at y = 5.18 + 5.0 k
       um from x = 5.668 to 247.04 um

The M9 straps are 1.6 um wide at a 21.6 um pitch for each rail. On M8 the
straps of the two rails alternate every 2.5 um and leave gaps of about
1.06 um, so M8 over the block is taken by the block's grid and carries no
chip wire. Your grid must land on the M9 straps, and chip wires on M9 over
the block must keep the kit's spacing to them.

Power
-----

Sign-off measured 54.2 mW on the sustained traversal workload (``func``
mode, TT corner, 1.067 GHz, 5.8 us of the bench's workload run) in
run rtt_tile-17. The activity comes from a simulation without cell delays, so
glitch power is left out.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Part
     - Power (mW)
   * - Ten SRAM macros
     - 26.5
   * - Clock network
     - 7.3
   * - Leakage
     - 1.5
   * - Whole block
     - 54.2

The macro figure is an estimate, because the kit's SRAM views are
typical only and their internal power (1.345 pJ on each edge of a clock
pin, about 2.9 mW for a clock pin that toggles every cycle at 1.067 GHz) is
not a measured figure. Each macro's clock is gated by that macro's enables,
so a macro's clock pin toggles only in cycles that access it. Sign-off
gives power at TT only, so leakage at SS was not measured on release 1.2's
layout.

IR drop
~~~~~~~

The block's static drop is analysed with the supply fed at points on every
other M9 strap of each rail (43.2 um apart) and 40 um apart along each strap,
24 points a rail, which stand for the chip's bumps over the block. Your chip
grid must feed the block at least that densely, or the block's drop must be
analysed again with your feed points.

Sign-off gives each SRAM macro the internal power of its Liberty view at the
workload's activity and adds the specification's macro power for IR
analysis on top (256x128 at 2.0 mW, 64x256 at 1.6 mW, 128x64 at 0.8 mW,
64x64 two-port at 0.6 mW, 12.8 mW in all). With that power and the feed
points above, run rtt_tile-17 drops 0.97% (6.8 mV) on ``VDD``, worst at
``clkload47`` (61.3, 5.7 um), and 0.97% (6.8 mV) on ``VSS``, worst at ``clkbuf_leaf_124_core_clk_regs`` (50.4, 5.4 um), against the
specification's 3%. The figures are estimates for the reason above.

The 3% limit is the block's own share, from the straps down to its cells.
The drop of the chip grid down to the straps adds to it, so the chip level
needs its own share of the chip's total IR-drop budget.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Pin
     - Period
     - Notes
   * - ``core_clk``
     - 937.5 ps, 10 ns in shift
     - Clocks everything but the APB slave.
   * - ``apb_clk``
     - 5 ns, 10 ns in shift
     - Asynchronous to ``core_clk``.

The insertion delay is the mean clock arrival at all the block's registers,
from the block's clock pin. The port registers are those next to a data
port (823 on ``core_clk``, 74 on ``apb_clk``). The
specification requires each of them to arrive within 30 ps of the register
that the port budgets count from (Reading the views), early arrival against
early and late against late, at every corner. ``make check-latency``
measures that at SS and FF, and the table gives its result on run
rtt_tile-17's final database.

.. list-table::
   :header-rows: 1
   :widths: 14 9 19 19 19 20

   * - Clock
     - Corner
     - Insertion delay, all registers (ps)
     - Port registers, early from the reference (ps)
     - Port registers, late from the reference (ps)
     - Result
   * - ``core_clk``
     - SS
     - 436.5
     - -23.1 to +21.0
     - -22.4 to +23.2
     - met
   * - ``core_clk``
     - FF
     - 260.6
     - -16.6 to +8.1
     - -17.5 to +11.1
     - met
   * - ``apb_clk``
     - SS
     - 74.1
     - -1.6 to +2.0
     - -1.9 to +2.4
     - met
   * - ``apb_clk``
     - FF
     - 43.3
     - -1.4 to +1.8
     - -1.8 to +2.1
     - met

``make check-latency`` passed at both corners. The largest offset is 23.2 ps, a late arrival of ``core_clk`` at SS, so the window is met with 6.8 ps to spare. The insertion delays at TT are 323.3 ps and
54.3 ps. Sign-off's own port skew, which it measures against the
mean arrival of all registers, reads 22.7 ps at SS against its bar
of 46.9 ps.

Port budgets
~~~~~~~~~~~~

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
   * - ``scan_in``, ``scan_out`` and ``test_mode`` in ``func``
     - 375 ps, on the clock of the chain
   * - ``scan_en``
     - asynchronous, at most 937.5 ps from the pin to every ``SE`` pin,
       with no hold check, in ``shift``, and held at 0 in ``func``
   * - Every port in ``shift``
     - 2 ns of 10 ns

The least outside delay is 0 for every port. Every budget counts from the
clock arrival at the reference register of its clock (Reading the views), not
from the clock pin. Your clock tree must therefore balance the neighbouring
registers against that arrival, which for ``core_clk`` is 408.8 ps
(early) to 464.1 ps (late) after the clock pin at SS and
244.3 to 276.8 ps at FF.

Hold at the inputs is tight. Sign-off reads the block's worst hold as
+5.0 ps at FF, a scan link from ``u_box_lanes.point_q[61]`` to
``u_ray_intake.ray_q[144]``, and +11.7 ps at SS, from ``scan_in[14]``, in
both modes. The project's hold check (``make check-hold``) finds the
endpoints below under the specification's 15 ps margin, the same in ``func``
and ``shift``. They are listed with slack and cause in the run's
``build/checks-signoff/hold_MODE_CORNER.tsv``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Cause
     - At FF
     - At SS
   * - Scan link through cells
     - 42
     - 0
   * - Scan link, flop to flop
     - 14
     - 0
   * - Macro input
     - 30
     - 0
   * - Register data path
     - 8
     - 0
   * - Input port
     - 4
     - 2
   * - All
     - 98
     - 2

The input paths under the margin all start at ``scan_in`` pins. At FF the
worst is ``scan_in[15]`` at 7.7 ps, and at SS they are ``scan_in[14]``
(11.7 ps) and ``scan_in[15]`` (12.8 ps). Time hold at the chip flat with the
block's SPEF. A miss on ``ray_in``, ``node_fill``, ``leaf_res`` or
``scan_in`` there is mended on the driving side, since the block's budgets
allow an outside delay of 0.

The hand-off SPEF files are the flow's extraction (OpenRCX with the
platform's rules, one extraction under both corner names). On release 1.1's
layout (run rtt_tile-12) they read the same hold as sign-off's own
extraction on each of the 3,192 worst endpoints at FF. That comparison has
not been made on release 1.2's layout.

Resets
------

Both resets are active low, assert asynchronously and release through a
two-flop synchronizer in their own domain. Both clocks must run while either
reset is low. You must drive ``core_rst_n`` from the same reset as the
dispatch block, the L1 and the intersection unit, because the block relies
on no response to an old request arriving after a core reset. The raw reset
pins are timed as asynchronous inputs, bounded at 937.5 ps with no hold
check.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``core_rst_n``
     - ``apb_rst_n``
   * - Minimum length
     - 32 ``core_clk`` cycles (30 ns)
     - 4 ``apb_clk`` cycles (20 ns)
   * - Clears
     - rays in flight, pipeline, queues, cache state, CONTROL, ROOT,
       counters
     - the APB slave and its synchronizers
   * - South and east ports during the reset
     - ``ray_in_ready``, ``node_fill_ready``, ``node_req_valid``,
       ``leaf_out_valid`` and ``ray_done_valid`` fall with the pin, without
       waiting for a clock edge, and stay 0 until the reset ends.
       ``leaf_res`` is ignored, and payload outputs are undefined.
     - not affected
   * - APB during the reset
     - ID is answered, and every other access ends with ``apb_pslverr``
     - ``apb_pready`` and ``apb_pslverr`` fall with the pin and stay 0, so
       no access ends. ``apb_prdata`` is 0 from the first ``apb_clk`` edge.
   * - After the reset
     - The domain leaves reset at the second rising ``core_clk`` edge with
       the pin high. ``ray_in_ready`` stays 0 until CONTROL.ENABLE is
       written 1.
     - An access whose setup phase is in the first cycle is served.

Rays in flight at a core reset are lost and get no ``ray_done``. The APB
side may serve or refuse a core-register access that starts within three
``apb_clk`` cycles of the core entering or leaving reset. The interface
document, section Resets, gives the cycle-exact behaviour. The four-state reset check (``make check-reset``) passed on run rtt_tile-17 with each reset alone and both together: no control output was unknown after either reset.

Scan
----

The block has 16 scan chains of ``SDFHx1`` flip-flops, from ``scan_in[i]``
to ``scan_out[i]``. Chain 0 holds the 78 ``apb_clk`` flip-flops and
chains 1 to 15 the ``core_clk`` flip-flops, 846 to 848 each
(12,774 in all, run rtt_tile-17). Because ``SDFHx1`` has only an
inverted output, a chain of odd length delivers its input inverted. Chains
3, 6, 9 and 15 invert, and the others do not. The lengths and polarity come
from the final database and are rechecked by ``make check-scan``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Shift
     - 100 MHz on both clock pins, ``scan_en`` and ``test_mode`` at 1
   * - ``scan_en`` changes
     - at least 937.5 ps away from every rising edge of either clock
   * - Capture
     - ``scan_en`` at 0 and ``test_mode`` at 1. Pulse ``core_clk`` and
       ``apb_clk`` one at a time, never both in one cycle.
   * - Resets in test
     - With ``test_mode`` at 1 the reset pins drive the reset nets directly,
       past the synchronizers, so your tester controls them. The handshake
       outputs stay 0 until the synchronizers release, two clock edges
       after the pin.
   * - Functional operation
     - ``scan_en`` and ``test_mode`` held at 0

The two clock trees differ in insertion delay by about 360 ps at SS,
and the paths between the clocks are timed as asynchronous crossings in
every mode, with no hold check. A capture that pulses both clocks together
can therefore catch a crossing's new value instead of its old one. Mask the
crossing endpoints in the pattern generator if your tester cannot pulse the
clocks apart. The shift simulation through every chain (``make check-scan``) passed on run rtt_tile-17 with the longest chain at 848 shifts.

Typical-only SRAM views
-----------------------

The kit's SRAM macros have typical-only Liberty views. The block's
constraints derate their cells by 10% in place of 5%, and sign-off does the
same, but every figure that passes through a macro rests on those views and
is an estimate:

- setup and hold slack of paths that start or end at an SRAM, at SS and FF;
- the arcs of the timing models that pass through an SRAM;
- the macros' 26.5 mW, and with it the block's power and IR drop.

RAYS and tie-offs
-----------------

``RAYS``, the number of ray slots, is 16 in this build. It is fixed when the
macro is built, and software reads it in bits [7:0] of the ID register.
Another value needs another build of the block.

``node_req_tag[7:4]`` and ``leaf_out_slot[7:4]`` are constant 0, because
tags and slots are below ``RAYS``, and the receiving blocks can treat them
as constants. All eight bits of ``node_fill_tag``, ``leaf_res_slot`` and the
slot field of ``ray_in_data`` are used, so connect them in full.
``leaf_res_type`` is not used by the block and may be tied to 0.
``apb_paddr[1:0]`` are not read, because the registers are decoded by word.
