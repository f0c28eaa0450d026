Caura-RTT integration
=====================

``rtt_tile`` is delivered as a flat ASAP7 hard macro, one for each shader
cluster, 251.91 um wide and 167.94 um tall. You place it with its long edge
to the south, between the dispatch block and the L1 on that side, and with
its east edge toward the intersection unit. The west edge carries the APB
port, the clocks, the resets and scan. Its behaviour at the ports is given in
the Caura-RTT interface document. Every figure below comes from run
rtt_tile-10 and its ECO, a ``make signoff`` of commit 16d1926 whose RTL and
flow are those of commit e9db870, unless a row says otherwise.

The interface document, the hand-off constraints and the port-register
window described here are those of the main branch. Release 1.1's RTL has
the defects that the release notes list under Found after the release (a
lost transfer at the first clock edge of a reset among them), and its
views give constraints for each mode at SS only; the next release mends
them.

Release 1.1
-----------

Release 1.1 (run rtt_tile-12) is release 1.0's routed layout with 358 cells
changed to another threshold-voltage flavour by a hold ECO. Pins, outline,
abstract geometry, power grid and every wire are release 1.0's, so the LEF
differs only in the lines that name the run and commit. What changed for
you:

- the timing views and the netlist were written again from the 1.1 layout;
  the Liberty figures moved by the swapped cells only;
- hold at FF is +0.90 ps at worst on the same register path as in release
  1.0, and 594 endpoints lie under the specification's 15 ps margin (635 in
  release 1.0), so the margin for flat timing at the chip is missing on
  those paths; they are listed with slack and cause in
  ``runs/rtt_tile-12/hold_MODE_CORNER.tsv``;
- the hand-off SPEF reads hold exactly as sign-off's own extraction does
  (below, Port budgets), and the project's checks now time the block as
  sign-off does, so their hold figures and the block's agree.

Figures below that release 1.1 moved are given for run rtt_tile-12. The
port registers' clock arrivals are given under Clocks, as measured against
the register that the port budgets count from.

Views
-----

``make handoff-eco`` builds the views from the ECO's final database, the one
that sign-off judges, into ``build/handoff/``; ``make handoff`` builds them
from the flow's final database before the ECO. Set ``HANDOFF_RUN`` to the
name of the run, because every view names it in its first lines. The same
lines name the commit of the design sources, which is the last commit that
changed ``rtl/``, ``flow/``, ``Makefile`` or ``design.json``, and not the
commit at which the run was made. Run rtt_tile-10, for example, was made at
commit 16d1926, and its views name commit e9db870. Commits that change only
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
pins.
Each library names its run and the commit of its design sources in its
``comment`` attribute.

The netlist is the flat final netlist of the block, without supply pins.

The kit has one set of extraction rules, so the two SPEF files are the same
extraction under the name of each corner.

The constraints are written from the block's own constraints
(``flow/rtt_tile.sdc``) as OpenROAD reads them in each mode, and they source
nothing. In the block's constraints every port budget counts from the clock
arrival at the port register nearest the mean arrival. In the hand-off files
that arrival is resolved into plain ``set_input_delay`` and
``set_output_delay`` values, one file for each mode and corner: an input
delay is the budget plus the reference register's arrival at that corner,
and an output delay is the budget minus it, with ``-max`` taking the late
arrival and ``-min`` the early one. The first lines of each file name the
register and its arrivals. Time each corner with its own file: the SS file
timed at FF reads input hold about 168 ps better and output hold about
168 ps worse than the block has.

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
     - ``u_node_cache.u_wake.g_slot[12].set_waiting_bit$_SDFFE_PP0P_``
     - 470.9
     - 415.1
   * - ``func``
     - ``core_clk``
     - FF
     - ``u_box_lanes.planes_q[101]$_DFF_P_``
     - 281.2
     - 245.1
   * - ``func``
     - ``apb_clk``
     - SS
     - ``u_apb_slave.prdata[20]$_SDFFE_PP0P_``
     - 80.1
     - 68.0
   * - ``func``
     - ``apb_clk``
     - FF
     - ``u_apb_slave.req_index[2]$_DFFE_PP_``
     - 46.8
     - 40.2

For example, ``ray_in_valid`` in ``func`` gets an input delay of
375 + 470.9 = 845.9 ps (``-max``) and 415.1 ps (``-min``) at SS, and
375 + 281.2 = 656.2 ps and 245.1 ps at FF. The ``shift`` files list their
own registers. The figures above are those of run rtt_tile-10's ECO
database, from the first lines of its hand-off constraints.

The files of each corner were compared with the block's constraints on
release 1.0's routed database before its ECO (``make base-final``, then the
hand-off views, at commit 77d886e), timed flat with the final netlist and
its extraction, one corner a session. At FF, ``rtt_tile_func_fast.sdc`` and
the block's constraints both read core input hold +6.5 ps, core output hold
+33.9 ps, ``ray_in_valid`` hold +59.5 ps and core input setup +202.3 ps. At
SS, ``rtt_tile_func_slow.sdc`` matched the block's constraints within 0.1 ps
on every row compared.

Port table
~~~~~~~~~~

``doc/ports.rst`` lists every port with its direction, width, edge, layer,
position, clock and budget. ``make ports`` writes it from the final
database (``PORTS_DB``, by default the ECO's).

Pins
----

Signal pins are on M5 along the south edge and on M4 along the east and west
edges, spread evenly over each group. The north edge has no pin.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Pins
     - Order
   * - South
     - 598
     - West to east: ``ray_in`` (valid, ready, data bit 0 first) from
       x = 38.7 to 137.3 um, ``node_req`` (valid, ready, index, tag) from
       137.7 to 151.7 um, ``node_fill`` (valid, ready, tag, data) from
       152.0 to 248.5 um. This is the pin order of the dispatch block and
       the L1, so you can abut them without crossing wires. The two halves
       of ``node_fill_data`` lie under the two pairs of node data SRAMs.
   * - East
     - 158
     - South to north: ``leaf_out``, ``leaf_res``, ``ray_done``, from
       y = 88.4 to 165.5 um, above the node data SRAMs. The intersection
       unit must present its pins in the same order.
   * - West
     - 119
     - North to south: ``apb_paddr``, ``apb_penable``, ``apb_prdata``,
       ``apb_pready``, ``apb_psel``, ``apb_pslverr``, ``apb_pwdata``,
       ``apb_pwrite``, ``core_clk``, ``apb_clk``, ``core_rst_n``,
       ``apb_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``,
       from y = 165.3 down to 51.4 um.

Within a bus, bit 0 comes first in the order of the edge. The exact position
of every bus is in ``doc/ports.rst`` and in the LEF.

Keep-outs and upper metal
-------------------------

The block routes its signals on M2 to M7 and obstructs M1 to M7 over the
whole die, so you must not route chip signals across it. The die includes a
margin of 3.24 um at the west and east and 2.16 um at the south and north
outside the rows. Inside, every macro has a 2 um placement keep-out, which
is the block's own concern.

M8 and M9 carry only the block's supply straps. The figures below are
those of the LEF of run rtt_tile-10:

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
       um from x = 6.756 to 244.9 um; ``VSS`` 32 straps at y = 5.18 + 5.0 k
       um from x = 5.668 to 247.04 um

The M9 straps are 1.6 um wide at a 21.6 um pitch for each rail. On M8 the
straps of the two rails alternate every 2.5 um and leave gaps of about
1.06 um, so M8 over the block is taken by the block's grid and carries no
chip wire. Your grid must land on the M9 straps, and chip wires on M9 over
the block must keep the kit's spacing to them.

Power
-----

Sign-off measured 54.3 mW on the sustained traversal workload (``func`` mode,
TT corner, 1.067 GHz, 5.7 us of the bench's workload run), run rtt_tile-10. The activity
comes from a simulation without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Part
     - Power (mW)
   * - Ten SRAM macros
     - 26.7
   * - Clock network
     - 7.2
   * - Leakage
     - 1.5
   * - Whole block
     - 54.3

The macro figure is an estimate, because the kit's SRAM views are
typical only and their internal power (1.345 pJ on each edge of a clock
pin, about 2.9 mW for a clock pin that toggles every cycle at 1.067 GHz) is
not a measured figure. Each macro's clock is gated by that macro's enables,
so a macro's clock pin toggles only in cycles that access it. Leakage at
SS is about seven times the TT figure.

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
points above, run rtt_tile-10 drops 1.01% (7.1 mV) on ``VDD``, worst at
``clkbuf_leaf_116_core_clk_regs`` (59.6, 5.1 um), and 0.99% (6.9 mV) on
``VSS``, against the specification's 3%. The figures are estimates for the
reason above.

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

The insertion delay is the clock arrival at the registers, midway between
early and late, from the block's clock pin. The port registers are those
next to a data port (822 on ``core_clk``, 73 on ``apb_clk``), and their
window runs from the earliest early arrival to the latest late one.

.. list-table::
   :header-rows: 1
   :widths: 16 10 24 24 26

   * - Clock
     - Corner
     - Insertion delay, all registers (ps)
     - Port registers, mean (ps)
     - Port registers, window (ps)
   * - ``core_clk``
     - SS
     - 443.0
     - 436.3
     - 384.1 to 488.0
   * - ``core_clk``
     - FF
     - 263.1
     - 261.2
     - 226.3 to 290.5
   * - ``apb_clk``
     - SS
     - 74.1
     - 74.1
     - 66.5 to 82.7
   * - ``apb_clk``
     - FF
     - 43.5
     - 43.5
     - 38.7 to 49.3

The insertion delays are sign-off's figures of run rtt_tile-10. At TT they
are 327.3 ps and 54.4 ps.
The specification's 30 ps window for the port registers counts from the
register that the port budgets count from, early arrival against early and
late against late (``make check-latency``, at SS and FF). Measured so on
release 1.0's routed database before its ECO (commit 77d886e), 49 of the 822
``core_clk`` port registers lie outside it at SS (early -40.8 to +25.8 ps,
late -46.5 to +25.2 ps against ``u_traverse_ctrl.g_slot[11].trail_q[26]``,
413.4 and 472.5 ps), and every one lies within 23.0 ps at FF. The
``apb_clk`` port registers lie within 2.6 ps at both corners. The window is
therefore not met (``signoff/pending``). Release 1.1's layout has not been
measured this way. Sign-off's port skew read 30.6 ps at SS against its bar of
46.9 ps on run rtt_tile-12.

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
     - asynchronous: at most 937.5 ps from the pin to every ``SE`` pin,
       with no hold check, in ``shift``; held at 0 in ``func``
   * - Every port in ``shift``
     - 2 ns of 10 ns

The least outside delay is 0 for every port. Every budget counts from the
mean clock arrival at the block's port registers, not from the clock pin.
Your clock tree must therefore balance the neighbouring registers against
that arrival, which is about 436 ps after the clock pin at SS and 261 ps at
FF (run rtt_tile-10).

Hold at the inputs is tight. Sign-off reads the block's worst hold at FF
as +0.9 ps (a register path inside the box-test lanes, releases 1.0 and 1.1)
and every input port path positive. The hand-off SPEF files are the flow's
extraction (OpenRCX with the platform's rules, one extraction under both
corner names), which reads the same hold as sign-off's own extraction on
every one of the block's 3,192 worst endpoints at FF (largest difference 0.0
ps, run rtt_tile-12; the same in run rtt_tile-11 on release 1.0). Read the
SPEF before the SDC when you time the block alone: the SDC's port budgets
count from the register nearest the mean clock arrival, which the SDC picks
when it is read, and read before the parasitics it picks a register about
10 ps early at FF, so every input path reads about 10 ps less hold. Release
1.0's records listed two input paths below 0 at FF (``scan_in[14]`` and
``ray_in_data[204]``) for that reason alone; they read +9.3 and +9.8 ps in
the right order. Timed so, 15 input paths of release 1.1 keep less than the
specification's 15 ps margin at FF (worst 9.25 ps), and at SS one:
``scan_in[14]``, wired straight to a scan flop, at 12.2 ps. Time hold at the
chip flat with the block's SPEF; a miss on ``ray_in``, ``node_fill``,
``leaf_res`` or ``scan_in`` there is mended on the driving side, since the
block's budgets allow an outside delay of 0.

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
       ``leaf_out_valid`` and ``ray_done_valid`` are 0, ``leaf_res`` is
       ignored, payload outputs are undefined
     - not affected
   * - APB during the reset
     - ID is answered, every other access ends with ``apb_pslverr``
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0 from the
       first ``apb_clk`` edge, and no access is answered
   * - After the reset
     - the domain leaves reset at the second rising ``core_clk`` edge with
       the pin high; ``ray_in_ready`` stays 0 until CONTROL.ENABLE is
       written 1
     - an access whose setup phase is in the first cycle is served

Rays in flight at a core reset are lost and get no ``ray_done``. The APB
side may serve or refuse a core-register access that starts within three
``apb_clk`` cycles of the core entering or leaving reset. The interface
document, section Resets, gives the cycle-exact behaviour. The four-state
reset check (``make check-reset``) passed on run rtt_tile-10 with each reset
alone and both together: no control output was unknown after either reset.

Scan
----

The block has 16 scan chains of ``SDFHx1`` flip-flops, from ``scan_in[i]``
to ``scan_out[i]``. Chain 0 holds the 78 ``apb_clk`` flip-flops and chains
1 to 15 the ``core_clk`` flip-flops, 843 to 845 each (12,737 in all, run
rtt_tile-10). Because ``SDFHx1`` has only an inverted output, a chain of
odd length delivers its input inverted: chains 1, 8 and 12 invert, the
others do not.
The lengths and polarity come from the final database and are rechecked by
``make check-scan``.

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
     - ``scan_en`` at 0 and ``test_mode`` at 1; pulse ``core_clk`` and
       ``apb_clk`` one at a time, never both in one cycle
   * - Resets in test
     - with ``test_mode`` at 1 the reset pins drive the reset nets directly,
       past the synchronizers, so your tester controls them; the handshake
       outputs stay 0 until the synchronizers release, two clock edges
       after the pin
   * - Functional operation
     - ``scan_en`` and ``test_mode`` held at 0

The two clock trees differ in insertion delay by about 370 ps at SS, and the
paths between the clocks are timed as asynchronous crossings in every mode,
with no hold check. A capture that pulses both clocks together can therefore
catch a crossing's new value instead of its old one. Mask the crossing
endpoints in the pattern generator if your tester cannot pulse the clocks
apart. The shift simulation through every chain (``make check-scan``)
passed on run rtt_tile-10 with the longest chain at 845 shifts.

Typical-only SRAM views
-----------------------

The kit's SRAM macros have typical-only Liberty views. The block's
constraints derate their cells by 10% in place of 5%, and sign-off does the
same, but every figure that passes through a macro rests on those views and
is an estimate:

- setup and hold slack of paths that start or end at an SRAM, at SS and FF;
- the arcs of the timing models that pass through an SRAM;
- the macros' 26.7 mW, and with it the block's power and IR drop.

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
