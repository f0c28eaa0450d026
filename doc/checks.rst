Caura-RTT project checks
========================

``rtt_tile`` carries 16 scan chains, two reset domains with their own
synchronizers, an outline that is fixed at RTL freeze, a Vt mix with an SLVT
cap and a register file in standard cells whose ports are timed as single
cycles. The sign-off command judges function, timing and layout, but it does
not shift the chains, it does not simulate the resets in four states, and it
does not hold the outline, the starting utilization or the Vt mix to their
targets. You cover those with the four checks in ``checks/``, which also write
the register-file port table that the run records carry.

Every check reads results that the flow has already written and starts no
flow stage. Each one prints its progress and exits non-zero on a fault, on a
missing file or tool, on a report line that it cannot read and on a
time-out. The scan, reset and layout checks end with a line that says PASSED
or FAILED.

Running the checks
------------------

The targets are in ``checks/checks.mk``. They read the flow's results under
``$(FLOW_WORK)/results`` (``build/rtt_tile`` unless you set ``FLOW_WORK``) and
write into ``build/checks``. ``make checks`` runs all five.

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - Target
     - Input (make variable, default)
     - Tools
     - Time on the full tile
   * - ``check-scan``
     - ``SCAN_DB``, ``6_final.odb``
     - OpenROAD, Verilator 5
     - about 8 min, mostly the Verilator build
   * - ``check-reset``
     - ``RESET_NETLIST``, ``1_2_yosys.v``
     - Icarus Verilog 13
     - about 1 min
   * - ``check-layout``
     - ``LAYOUT_DB``, ``6_final.odb``, and ``1_synth.odb`` beside it
     - OpenROAD
     - 4 to 5 min
   * - ``port-table``
     - ``PORT_DB``, ``6_final.odb``, and its SPEF if one lies beside it
     - OpenROAD
     - 1 to 2 min for each corner
   * - ``check-hold``
     - ``HOLD_DB``, ``6_final.odb``, and its SPEF if one lies beside it
     - OpenROAD
     - a few minutes for each mode and corner

Sign-off uses the final database. To check an earlier stage, name its
database, for example::

    make check-layout LAYOUT_DB=build/rtt_tile/results/3_place.odb

Scan shift
----------

``checks/scan_check.py DATABASE --work FOLDER`` writes the netlist of the
database with OpenROAD and traces every chain from ``scan_in[i]`` through the
``SI`` pins of the ``SDFHx1`` flip-flops, and through any buffers and
inverters between them, to ``scan_out[i]``. The trace gives each chain's length
and polarity. Because ``SDFHx1`` has only a ``QN`` output, every flip-flop
inverts, so a chain of odd length shows the pattern inverted unless an
inverter on the path restores it. The trace fails when a chain forks, loops,
misses its output port, or when the chains together do not hold every scan
flip-flop.

The netlist is then simulated in Verilator with ``scan_en`` and ``test_mode``
at 1, both resets released and both clock ports driven by one 100 MHz shift
clock. The cell models are written at run time from the kit's Liberty files
into the work folder, and the SRAMs use the project's macro models. Each chain
gets its own stream: pairs of ones and zeros, a walking one, a walking zero
and then seeded random bits, 300 bits longer than the longest chain. A new
bit is applied and every ``scan_out`` bit is read on each falling edge. A
chain passes when its output repeats its input stream exactly, after as many
shifts as the trace found flip-flops and with the traced polarity. For a
chain that fails, the check searches for the delay and polarity at which the
output does repeat the stream and prints them, so that a chain that is
shorter or longer than the database says can be told from a broken one.

With ``--netlist FILE`` the check simulates that netlist against the chains
traced in the database. You use it to try an edited copy.

Note that a shift test sees only the length, polarity and continuity of each
chain. Two flip-flops that trade places inside one chain still shift the
pattern correctly, so the order within a chain is taken from the database.

Reset
-----

``checks/reset_check.py NETLIST --work FOLDER`` simulates the synthesized
netlist in Icarus Verilog with four-state values. The RTL is not used,
because Icarus 13 rejects the loop-variable indices into two-dimensional
packed arrays on the left of assignments in ``box_slab`` and ``box_sort``. The kit cells come from the Liberty
files as in the scan check, and the SRAMs from the project's macro models.

Every register, memory and input starts unknown. Both resets assert 1 ns
into the run, and two core cycles later the neighbors drive their valids
low and their readies high, as they would once they are in reset themselves.
Every payload input stays unknown unless an APB access drives it. There are
three runs, each from that unknown start:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Run
     - Sequence
   * - ``both``
     - Both resets together at power-up for 32 ``core_clk`` cycles, an APB
       write of CONTROL.ENABLE and a read of STATUS.
   * - ``core``
     - As ``both``, then ``core_rst_n`` alone for 32 cycles, asserted in the
       middle of a core-register read, and a read after it.
   * - ``apb``
     - As ``both``, then ``apb_rst_n`` alone for 4 ``apb_clk`` cycles, asserted
       in the middle of a write to ROOT, which the master abandons, and a read
       after it.

The resets have the minimum lengths that the Caura-RTT interface document
gives in section Resets. From the second edge of each clock after the
neighbors go quiet, the control outputs of that clock's domain are sampled
on every falling edge until the end of the run, through every later reset.
One unknown or floating bit fails the run.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Clock
     - Control outputs
   * - ``core_clk``
     - ``ray_in_ready``, ``node_req_valid``, ``node_fill_ready``,
       ``leaf_out_valid``, ``ray_done_valid``, ``scan_out``
   * - ``apb_clk``
     - ``apb_pready``, ``apb_pslverr``, ``apb_prdata``

``leaf_res`` has no ready, so it has no control output. ``scan_out`` is tied
to 0 in the synthesized netlist and is driven by the chains only after
placement.

Layout targets
--------------

``check-layout`` runs ``check-floorplan``, which is ``flow/check_floorplan.py``
on the database, and then ``check-latency``, which reports the clock insertion
delay. Either can be run alone. The script holds the database to these
targets, besides the macro, pin, layer and chain rules of the floorplan:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Target
     - Measured as
     - Limit
   * - Outline aspect
     - die width over die height, and the same for the core
     - 1.5 within 1%, wider than tall, so the long edge is south
   * - Starting utilization
     - area of the synthesized cells and macros in ``1_synth.odb`` over the
       core area
     - 50% within 2 points
   * - SLVT share
     - SLVT cells over all standard cells of the database, with tap, filler
       and decap cells left out
     - at most 25%

Utilization counts the macros, as the floorplan derivation in the
Caura-RTT specification does.

CI runs the script on the globally placed database (``3_3_place_gp.odb``)
with ``--global-placement``. Cells are not legal there yet, so the script
prints that it skips the search for cells inside the macro halos. The halo
blockages and every other rule are checked as on a detailed placement.

When the database has a clock tree, ``checks/clock_latency.tcl`` runs once at
SS and once at FF, each in a session of its own, on the registers next to
the data ports (south and east ports for ``core_clk``, APB ports for
``apb_clk``, and the scan ports for the clock of each chain, since they keep
budgets in ``func``). It takes from the constraints the register that the
port budgets count from (``-reference_pin``), and compares each port
register's late arrival with that register's late arrival and its early
arrival with its early one. It fails when either lies more than 30 ps
(``CHECK_PORT_LIMIT``) away, the specification's limit, and lists the
registers outside. Each session ends with ``latency: PASS at CORNER`` or
``latency: FAIL at CORNER``, and a session without one fails. The sign-off
command judges port skew against its own, wider bar for ASAP7 (5% of the
period, 46.9 ps), so this check holds the specification's tighter one. A
database without a tree gets a line that says so and passes, since there is
no skew to judge.

Seen to fail: on run rtt_tile-5's ECO database it failed on 13 registers, worst 49.3 ps (the
last flop of scan chain 8 against a mean of 457.8 ps), which the earlier
version of the check, without the scan ports and the limit, had not shown.

Register file port table
------------------------

``checks/port_table.tcl`` runs in OpenROAD with one corner per session,
because loading several corners in one session mixes their delays. You set
``CHECK_DB``, ``CHECK_CORNER`` (``SS`` or ``FF``), ``PORT_TABLE`` (the output
file), ``CHECK_PROJECT`` (the checkout) and, if you have one, ``CHECK_SPEF``.
``make port-table`` runs it at SS and at FF and writes
``build/checks/port_table_ss.rst`` and ``port_table_ff.rst``. The constraints
are ``flow/rtt_tile.sdc`` in the ``func`` mode. Clocks are propagated when the
database has a tree. Without a SPEF, parasitics are estimated from placement,
and the table says so.

The ports are found in the flat netlist by the names that synthesis keeps
from ``ray_state_file``:

.. list-table::
   :header-rows: 1
   :widths: 15 12 73

   * - Port
     - Kind
     - Paths
   * - Issue
     - read
     - every path into the registers that the node-pointer flip-flops feed
       (``c2_node``)
   * - Cull
     - read
     - every path into the registers in ``u_box_lanes`` that the tmax
       flip-flops feed
   * - Leaf hand-off
     - read
     - every path into the registers in ``u_leaf_handoff`` that the tmax
       flip-flops feed
   * - Intake
     - write
     - from the registers of ``u_ray_intake``, ``u_core_regs`` (the root),
       ``u_scheduler`` (the free flags) and the cycle phase to the file's
       flip-flops and clock-gate enables
   * - Writeback
     - write
     - from the registers of ``u_traverse_ctrl`` to the file's flip-flops and
       clock-gate enables
   * - Leaf result
     - write
     - from the registers of ``u_leaf_handoff`` and from the tmax flip-flops
       through the compare beside each slot to the file's flip-flops and
       clock-gate enables

A read port's consumer registers take the read data unchanged, so every path
into them belongs to the port. The table gives, for each port, the number of
endpoints, the worst setup and hold slack, the worst setup path, and the
longest net on the worst path of any endpoint, with its routed length or,
before routing, half the perimeter of its pins. The check fails when a port
has no paths, when a field or a consumer is missing, or when a startpoint of
a write port belongs to none of the three.

Every port must also be timed as one cycle with no exception, so the check
fails on a port whose setup or hold slack is negative, on one whose setup
slack is a whole core period or more (an exception has then given it more
than one cycle), and on a read port whose consumer registers are not all
reached by a timed path. Each such fault prints a line that begins with
``ports: FAIL``.

``make port-table-record RUN=rtt_tile-N`` runs the table and copies both
files into ``runs/rtt_tile-N/``, where the run record refers to them.

Seen to fail: with the file's flops and clock-gate enables given two cycles
(``tests/faults/port_table_multicycle.patch``) on run rtt_tile-7's ECO
database, the intake and writeback ports read 964.4 and 1,118.2 ps of setup
slack at SS and failed.

Hold margin
-----------

The specification keeps 15 ps of hold slack on every endpoint at SS and FF,
in both modes, because flat timing at the chip reads hold a few picoseconds
worse than the block alone. Sign-off judges hold against 0 only, so
``make check-hold`` lists every endpoint under the margin. It runs
``checks/hold_margin.tcl`` once for each mode and corner, each in a session of
its own, on ``HOLD_DB`` (``6_final.odb``) with the SPEF beside it, and writes
``build/checks/hold_MODE_CORNER.tsv`` with each endpoint's slack, start point,
the number of cells between and a cause (input port, scan link flop to flop,
scan link through cells, register data path, macro input, clock-gate
enable). It prints one ``hold: PASS`` or ``hold: FAIL`` line for each session
and fails if any session fails. ``HOLD_WORST=N`` lists the worst N endpoints
whatever their slack, which is what the run records compare.

Each session times the design as sign-off does, and
``checks/sta_setup.tcl``, which the other OpenROAD checks share, does the
same:

- one corner's Liberty files only, since two corners in one session mix
  their delays;
- the parasitics before the constraints, because the SDC's port budgets take
  the register nearest the mean clock arrival as their reference, and that
  register must be chosen on the extracted wires;
- on-chip-variation analysis, so that the clock path common to launch and
  capture loses its derate pessimism;
- a run-time copy of the kit's register libraries in
  ``build/checks/liberty/`` in which the clock gate's falling arc has no
  condition. The kit gives the ``CLK`` to ``GCLK`` arc of ``ICGx*`` the
  condition ``ENA + !ENA * SE``, and OpenSTA disables the arc when a mode
  holds ``SE`` at 1, so without the copy every register behind a clock gate
  would go untimed in such a mode.

It is part of ``make checks``, and so of ``make signoff``, from release
1.1 on. Seen to fail: release 1.0's layout (run rtt_tile-11's rebuild of run
rtt_tile-10) has 635 endpoints under the margin at FF in each mode, and the
check printed ``hold: FAIL`` for both FF sessions (``runs/rtt_tile-11.rst``).

Faults
------

``signoff/rtt_tile.toml`` plants one fault for each check in a copy of the
project (``[[fault]]``), and sign-off's ``faults`` check requires each check
to pass on the clean copy and to fail on the damaged one with the line given.
The build steps are in ``tests/faults/``. They damage the results under the
sign-off variable ``flow_work`` in the copy, so they refuse an absolute path:
run sign-off with ``flow_work`` inside the project, as ``make signoff`` does
(``build/rtt_tile-eco``).

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - Fault
     - Caught by
   * - ``check-scan``
     - the first scan flop by name has its ``SE`` pin moved to
       ``ray_in_valid``, which is low during shift, so it loads ``D``
       (``scan_enable_tied.tcl``)
     - ``SCAN CHECK FAILED: 1 of 16 chains``
   * - ``check-reset``
     - the register behind ``apb_pready`` takes its own output as its next
       state and keeps its unknown start value (``reset_ready_held.py``)
     - ``RESET CHECK FAILED``
   * - ``check-floorplan``
     - LVT cells are swapped to SLVT until 30% of the cells are SLVT
       (``slvt_flood.tcl``)
     - ``FAIL SLVT share``
   * - ``check-latency``
     - the register behind ``ray_in_ready`` is clocked from the
       ``core_clk`` pin (``port_register_root_clock.tcl``)
     - ``latency: FAIL core_clk``
   * - ``port-table``
     - the file's write ports are given two cycles
       (``port_table_multicycle.patch``)
     - ``is a period or more``

A fault counts only where its check passes without it. On run
rtt_tile-17's layout every check passed without its fault and failed with
it, so sign-off's ``faults`` check passed 5 of 5.
