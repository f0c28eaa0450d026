Run rtt_tile-9: the frozen outline, the macro clock gates' buffers and sizes, and the ECO's setup guard
=======================================================================================================

This run built the design in a clean clone of the repository (build
folder empty at its start, twelve threads, seed 42).
It brings into one layout:

- the frozen outline (core 245.43 x 163.62 um, die 251.91 x 167.94 um) that
  ``flow/outline.tcl`` sets since run rtt_tile-8,
- one buffer for the macro clock gates that stand beside one feed buffer,
  and each macro clock gate sized to the wire that it drives,
- the port balance's raised leaf buffers at the tree stage,
- the setup guard of the ECO's slew step.

The checkout started at commit 6de53d3 (``make signoff``, without
``HANDOFF_RUN``) and ran synthesis, floorplan, placement and the tree. The
tree-stage database was read (below), the tree-stage changes were tried in
a scratch folder on the run's placed database, and the run was stopped
during global routing. The checkout was then moved to commit 1e534ae with
``git pull``. The tree stage of that commit had already run, with the same
inputs and twelve threads, in the scratch folder (``cts9b``); its database,
log and stamp were copied into the run's build folder, and ``make
handoff-eco HANDOFF_RUN=rtt_tile-9`` kept synthesis, floorplan, placement and
the tree by their stamps and ran routing, the final stage, the ECO and the
hand-off views.

The run routed, passed its final stage and its ECO, and wrote its
hand-off views; the views of ``views/`` up to commit 16d1926 come from it.
Its sign-off step never ended: the machine that ran it was shut down during
``signoff run``, and its build folder was lost with the machine. The run
therefore has **no verdict**. Run rtt_tile-10 builds the same commit's
design again from an empty build folder with ``make signoff``; its record
gives the verdict. The figures below come from the logs of this run, read
before the machine stopped; the logs themselves are gone.

Routing and final stage
-----------------------

Global routing on tree C left no overflow, repaired setup to 0 and
inserted 675 hold buffers, after which the stage read the worst hold at
+15.0 ps (its margin). Detailed routing took 101 minutes with twelve
threads, ended with 0 violations and peaked at 38 GB of memory.

ECO
---

The ECO ran twice on the routed database, the second time after commit
e9db870 (a capturing register to a slower flavour where a hold miss has no
cell to slow, and the setup restore reading after a full timing update).
The second ECO gave:

- port balance: 426.0 to 497.7 ps before, 440.8 to 488.0 ps after (mean
  464.7 ps, that is -23.9 / +23.3 ps from the mean);
- hold: 527 cells swapped to a slower flavour (77 of them launching
  registers, 1 capturing register); 831 endpoints below the 15 ps margin,
  1 below 0;
- setup restore: in the first ECO the restore read -925.7 ps through the
  timer's incremental update and took back two hold swaps. The comment in
  ``flow/vt_swap.tcl`` and the message of commit e9db870 tell only that
  part, which reads as if those two swaps were lost to the artefact alone.
  In the second ECO, reading after full updates, the restore again read
  setup below its floor after the hold swaps, took back two hold swaps and
  then read +3.8 ps: the loss that it undid was real;
- the ECO's closing reading: setup +3.8 ps, hold -3.8 ps (SS);
- slew step: 3 swaps, 0 pins above 240 ps;
- SLVT: 11,664 of 108,798 cells (10.7%).

Hold at the scan input of chain 14
----------------------------------

A single-corner session (flow SPEF, one corner loaded) on the first ECO's
database read hold -8.7 ps at SS at ``scan_in[14]`` to
``u_ray_state_file.g_slot[11].node_field[6]/SI``, the first register of
chain 14, through the input buffer (a BUFx16f, already RVT, the slowest
flavour in use). The capture clock runs through the slot's clock gate
``g_slot[11].u_node_gate`` (an ICGx5, 66.5 ps stage). At FF the same
endpoint read -4.7 ps and ``u_ray_intake.ray_q[204]/D`` (a ``ray_in``
path) -1.0 ps. Swapping the capturing register to RVT gave -3.8 ps at SS,
which is what commit e9db870 does in the ECO. No sign-off reading of this
endpoint exists for this run.

Tree stage
----------

All figures in this section come from ``tree_probe.tcl`` (this folder) on
the tree-stage databases, at SS with placement estimates and clock wires on
M5; its output is ``tree-stage.txt``. Tree A is the one that commit 6de53d3
built on this run's placed database, tree B a scratch trial with the gate
buffers and the gate sizes only, tree C the tree of commit 1e534ae that was
routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - A (6de53d3)
     - B
     - C (1e534ae)
   * - Port registers from their mean arrival
     - -27.5 to +50.5 ps
     - -25.9 to +45.7 ps
     - -27.5 to +27.3 ps
   * - Groups more than 30 ps late
     - 7 (``clknet_leaf_75`` to ``_81`` and ``_96``, +37.4 to +48.4 ps)
     - 1 (``clknet_leaf_96``, +45.6 ps)
     - none
   * - Macro clock pins from the port registers' mean
     - +9.1 to +125.0 ps
     - -4.2 to +84.4 ps
     - -5.8 to +82.8 ps
   * - Macro gates' output edge at their buffers (SS)
     - 35.0 to 165.1 ps
     - 35.0 to 60.3 ps
     - 35.0 to 60.3 ps
   * - Endpoints under the stage's repair: setup / hold
     - 351 / 9,905
     - 345 / 9,871
     - 345 / 9,788

Cause of the late groups on tree A. Ten macro clock gates hung on
``clknet_3_7_0_core_clk_regs`` besides its two tree buffers (12 loads,
10 of them gates of 2.06 fF each, with their wires), and the registers on
that branch's leaves (``clknet_leaf_75`` to ``_81``, the east edge's
``leaf_res`` registers) arrived 37 to 48 ps after the mean, as in run
rtt_tile-8. Tree B gives the gates beside each feed buffer one BUFx12
(``sram_gate_buffer_0`` to ``_2``; eight stack-file gates share one), which
took those groups within 23 ps of the mean.

The remaining late group on tree B, five ``ray_in`` registers under
``clknet_leaf_96``, sits behind ``clkbuf_4_3__f_core_clk_regs``, which
drives 30.8 fF, and the tree builder had hung a dummy load (``clkload60``,
an INVx5) on that leaf. In a scratch session on tree B, dropping the dummy
loads of all late leaves moved that group by 2 ps only (45.6 to 43.6 ps);
moving the leaf buffer's input one buffer up the tree took it to 13.6 ps.
That move (``balance_raise_leaf`` in ``flow/port_balance.tcl``) went into
commit 1e534ae, for groups more than twice the 15 ps window late; on tree C
it raised two leaf buffers.

As ICGx1 the macro gates drove wires of 6 to 54 um to their macros' BUFx12
on tree A, with up to 165 ps of edge at SS, and the macros were clocked up
to 125 ps after the port registers. Each gate is now sized to its wire
(the smallest of ICGx1 to ICGx5 with an edge of 60 ps or less at its
loads): on tree C one ICGx1, five ICGx2, six ICGx3 and two ICGx4 (the
tree stage's log gives each). The macros now arrive at most 83 ps after the
mean.

ECO slew step
-------------

Run rtt_tile-8 failed setup by 13.3 ps after the ECO's slew step had swapped
the write clock gate of ``stack_ram_3`` (an ICGx1 driving 66 um of wire with
262 ps of edge) to LVT. The step now reads the design's worst setup slack
before and after each swap, each time after a full timing update, and
undoes a swap that takes it below the smaller of its value before and 0.
Tried on rtt_tile-8's routed database (``eco-slew-guard.txt``): the guard
undid that swap and setup stayed at +5.3 ps. With the incremental reading
the timer read -967.2 ps after the swap had been undone, while the full
update read +5.3 ps. On that database two pins then stayed above the SDC's
250 ps (the gate's output), which the sized gates of tree C no longer
have.
