Run rtt_tile-8: the closure fixes through layout and sign-off
==============================================================

This run built the design of commit 9c34d7b with ``make signoff
HANDOFF_RUN=rtt_tile-8`` in a clean checkout (build folder
empty at its start, twelve threads, seed 42). It brings together, for the
first time in one layout:

- the SRAM clock gates (an ICGx1 in front of each of the 14 macro clock
  pins, enabled by the macro's own enables),
- the synthesis that keeps every RTL register by name (``rtl-equiv.rst``),
- the power grid over the stack files and the denser M8 (``ir-grid/``),
- the tree stage's buffers for far leaves of gated clocks and the port
  balance's raised clock gates,
- the ECO's port balance up to three levels above a late group.

The checkout was started at commit 439d481 and moved forward three times
while the run went on, each time after a stage showed a fault, with
``git pull`` and ``make signoff`` again in the same folder. The stage stamps
hash their inputs' content, so each restart kept the stages whose inputs
had not changed and reran the rest:

.. list-table::
   :header-rows: 1

   * - Commit
     - Stages run
     - Stopped because
   * - 439d481
     - synthesis, floorplan, placement, tree, then global routing
     - after the tree the port registers reached 105 ps after the mean
       (below)
   * - 17ec37c, with edd5cda pulled during global routing (ECO scripts only)
     - tree, then global routing
     - hold repair at global routing with a 25 ps margin had run 40 minutes
       (below)
   * - 9c34d7b
     - global and detailed routing, final, ECO, hand-off views, sign-off,
       the project's checks
     - ran to the end

Tree stage
----------

Clock slew at the gated clocks' leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder clusters sinks only under a clock net with more than 200
of them. Run rtt_tile-7's tree log shows every smaller gated clock built as
an H-tree without leaf buffers::

    [INFO CTS-0098] Clock net "u_box_lanes.clk_mode"
    [INFO CTS-0099]  Sinks 102
    [INFO CTS-0100]  Leaf buffers 0
    [INFO CTS-0101]  Average sink wire length 138.47 um

On rtt_tile-7's tree-stage database, with clock wires estimated on M5 at
TT, the leaf nets over 60 ps were those of ``clk_mode`` and ``clk_order``.
``clknet_3_6__leaf_u_box_lanes.clk_mode``, for example, drove 20 registers
at x = 221 to 227 um from a buffer at (150, 94) um, with 136.6 ps of slew at
every one of them. The fix in ``flow/cts.tcl`` (``cluster_far_leaves``)
gives each gated leaf net whose farthest sink lies more than 30 um from its
driver one buffer for each compact group of sinks (at most 24 sinks, at
most 30 um of half-perimeter), at the group's centre. Applied to that
database alone (a scratch session, not the flow):

.. list-table::
   :header-rows: 1

   * - Reach threshold
     - Buffers added
     - Clock pins over 60 ps at TT
     - Worst clock pin
   * - none (rtt_tile-7's tree)
     - 0
     - 95 of 12,886
     - 159.6 ps
   * - 45 um
     - 38
     - 0
     - 57.7 ps
   * - 30 um (the flow's)
     - 150
     - 0
     - 31.4 ps

A first version passed every sink to ``insert_buffer`` in one ``get_pins``
call, which matched no pin for names with escaped brackets, and the command
then changed nothing without an error. The flow's version looks each pin up
on its own.

Two tree-stage trials on rtt_tile-7's placed database (four threads, the
old RTL) then ran the whole stage with the clusters (``ctsA``) and with the
clusters and the raised clock gates of the port balance (``ctsB``):

.. list-table::
   :header-rows: 1

   * - Figure
     - rtt_tile-7 (12 threads)
     - ctsA
     - ctsB
   * - Port registers after the balance
     - 471.6 to 540.7 ps, mean 499.6
     - 468.7 to 540.7 ps, mean 499.5
     - 468.7 to 527.3 ps, mean 499.7
   * - Hold buffers
     - 9,920
     - 10,044
     - 9,919
   * - Worst setup / hold after the stage
     - +0.20 / -19.50 ps
     - +0.21 / -19.50 ps
     - +0.21 / -19.50 ps
   * - Clock pins over 60 ps at TT (estimate)
     - 95
     - 0 (worst 31.4 ps)
     - 0 (worst 32.9 ps)

The late port group of ctsA was ``u_node_cache.u_wake.g_slot[5]``: its gate
(ICGx2) drives an H-tree of two levels for 11 registers, each buffer already
a BUFx12. ``balance_raise_gate`` in ``flow/port_balance.tcl`` moves such a
gate's clock pin one buffer up the tree.

SRAM clock gates in the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new RTL gates every SRAM clock pin. The macro views' clock pins are
25 fF, and the tree stage was tried three ways on the new RTL:

.. list-table::
   :header-rows: 1

   * - Trial
     - Gate and hookup
     - Outcome
   * - main build, first tree (commit 31d43df, 6 threads)
     - ICGx1 moved to the macro pin, behind a BUFx12 on the leaf's feed net
     - hold repair started from -148.2 ps at
       ``u_traverse_ctrl.u_stack_ram_2.u_macro/wdata_in[0]`` and had inserted
       more than 12,000 buffers when the trial was stopped
   * - rtt_tile-8, first tree (commit 439d481)
     - ICGx1 moved to the macro pin, hung without a buffer on the net above
       the feed, BUFx12 below it
     - ``clknet_3_7_0_core_clk_regs`` carried ten gates' clock wires
       (55.7 fF, 102.8 ps of slew); port registers 470.5 to 610.8 ps around
       505.1 ps after the balance, worst hold -48.3 ps after repair; stopped
       in global routing
   * - rtt_tile-8, second tree (commit 17ec37c)
     - ICGx1 beside the feed buffer, on the same net, BUFx12 below it beside
       the macro pin; far-leaf buffers only under gated clocks
     - port registers 470.5 to 557.4 ps around 500.3 ps after the balance,
       7,731 hold buffers, worst setup +0.27 ps and hold -33.2 ps after the
       stage; continued to the end

Hold margin at global routing
-----------------------------

Run rtt_tile-7's routed database had more than 800 fast-corner endpoints
under the specification's 15 ps hold margin, and a worst hold of -1.1 ps,
although global routing had repaired hold to 15 ps. Commit a55f7af raised
the margin of the global-route stage alone to 25 ps. On this run's tree the
stage then found 9,815 endpoints under the margin (against 894 at 15 ps on
the same tree), and its repair had run 40 minutes, 3,720 iterations, 1.4%
more area, with the worst endpoint stuck at 10.7 ps on a scan input
(``u_node_cache.u_miss_table.g_entry[6].node[9]/SI``), when it was stopped.
Commit 9c34d7b went back to 15 ps, which inserted 141 hold buffers. The
endpoints left under 15 ps after the ECO are listed by cause below.

ECO port balance
----------------

The ECO keeps every wire, so it balances the port registers by
threshold-voltage flavours only. Before, it could change a late group's leaf
buffer and the buffer directly above it. Commit edd5cda lets it walk up to
three levels, clock gates included, each only while every port register
group below that buffer is late. The ECO stage alone on run rtt_tile-7's
routed database (three threads, ``make -o final eco``) gave::

    vt swap balance round 0: 23 swaps, now 433.2 to 500.9 ps, mean 457.8 ps, setup 6.4 ps
    vt swap balance round 1: 6 swaps, now 433.2 to 497.5 ps, mean 457.1 ps, setup 6.4 ps
    vt swap balance round 2: 4 swaps, now 433.2 to 490.4 ps, mean 457.1 ps, setup 6.4 ps
    vt swap balance round 3: 2 swaps, now 433.2 to 486.1 ps, mean 457.1 ps, setup 6.4 ps
    vt swap balance round 4: 2 swaps, now 433.2 to 481.5 ps, mean 457.0 ps, setup 6.4 ps

The latest port register went from 40.4 ps after the mean (run rtt_tile-7)
to 24.5 ps, with setup and worst hold unchanged (+6.4 ps, +5.1 ps).

Routing
-------

Global routing on the second tree left no overflow and inserted 141 hold
buffers. Detailed routing took 6,532 s for the whole route stage and ended
with no violation::

    [INFO DRT-0199]   Number of violations = 27648.   (first pass)
    [INFO DRT-0199]   Number of violations = 3640.
    [INFO DRT-0199]   Number of violations = 2409.
    [INFO DRT-0199]   Number of violations = 58.
    [INFO DRT-0199]   Number of violations = 0.

ECO
---

The ECO (swap mode, six minutes) balanced the port registers from 422.9 to
531.5 ps (mean 464.8) to 436.9 to 499.8 ps (mean 464.2) with 18 swaps
faster and 9 slower, then swapped 339 cells slower for hold, and last
swapped four drivers of edges above 240 ps faster::

    eco balance: 821 port registers, arrival 422.9 to 531.5 ps, mean 464.8 ps; 18 clock buffers swapped faster, 9 slower, 0 undone for setup; now 436.9 to 499.8 ps, mean 464.2 ps
    eco hold: 339 cells swapped to a slower flavour, 49 of them launching registers (258 tries undone); 707 endpoints still below the 15.0 ps margin, 2 below 0; worst hold -3.8 ps
    eco setup: setup 5.3 ps, worst hold -3.8 ps; 0 hold swaps taken back
    eco slew: 4 drivers swapped to a faster flavour; 0 pins still above 240.0 ps, 0 above the SDC's 250.0 ps
    worst slack max -13.3

The last step cost the setup miss that sign-off confirms below: it checks
each swap's hold but not setup, and a faster flavour loads its own driver
more. A guard that undoes such a swap was tried by rerunning the ECO on this
run's routed database (``make -o final eco``, four threads), together with
a harder slowing of early port groups. In that session the timer read
-1,111 ps of setup after the hold swaps (the incremental artifact that the
specification describes for run rtt_tile-7), so the guard had nothing
sound to compare against, and the port balance ended worse (504.8 ps
latest). Neither change was kept.

Sign-off
--------

``make signoff`` ran the final stage, the ECO and the hand-off views. Its
sign-off step was stopped as it started and run again by hand in the same
checkout with ``--record`` (``signoff run signoff/rtt_tile.toml -j 8 -D
flow_work=build/rtt_tile-eco --record``), because the design's figures had
moved and the record check compares them with ``runs/signoff.csv``; that
run wrote the file, which is committed. ``make checks`` ran as the target
gives it. The verdict (``rtt_tile-8/signoff-summary.txt``)::

    FAIL  slack        41 of 42 items passed, 292 s
            fail setup/func/SS: -0.013322 ns (at least 0), u_traverse_ctrl.c17_valid_q$_SDFF_PP0_/QN to u_traverse_ctrl.u_stack_ram_3.u_macro/wdata_in[11]; 1 of 26766 endpoints miss, by 0.01332 ns in all
    PASS  rtl          7 of 7 items passed, 354 s
    PASS  ir           2 of 2 items passed, 1090 s
    PASS  clocks       16 of 16 items passed, 1330 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 42446 (at most 42306)
    ERROR faults       4 of 5 items passed, 390 s
            error port_register_root_clock: the command fails without the fault
    SIGNOFF FAIL rtt_tile (not signed off): 26 passed; failed: slack, goals, faults; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - rtt_tile-7
     - rtt_tile-8
   * - Static IR drop, VSS / VDD
     - 8.88% / 6.41%
     - 1.00% / 0.98%
   * - Clock pins over 60 ps at TT
     - 85 of 12,693, worst 122.9 ps
     - 0 of 12,741, worst 40.8 ps
   * - Registers not proved against the RTL
     - 7,126 and 30 SRAM inputs
     - 0 (one point rests on 64 random runs)
   * - Setup at SS, func
     - +6.4 ps
     - -13.3 ps at one endpoint
   * - Hold at FF, func and shift
     - +5.1 ps
     - +3.1 ps
   * - Port skew, core_clk at SS (sign-off, bar 46.9 ps)
     - 42.8 ps
     - 34.2 ps
   * - Port registers over 30 ps from the mean (project check)
     - 2, worst 40.4 ps
     - 12, worst 35.7 ps
   * - Power on the workload
     - 82.2 mW
     - 54.7 mW
   * - Placed standard cells, SLVT share
     - 109,070, 9.8%
     - 110,629, 10.6%
   * - Die area
     - 42,306 um2
     - 42,446 um2
   * - DRC, LVS
     - pass, pass
     - pass, pass

The project's checks: the scan shift simulation passed (16 chains, longest
845 flops), the reset check passed for both resets, the floorplan and Vt-mix
check passed, the register file port table passed its bounds
(``rtt_tile-8/port_table_ss.rst`` and ``_ff.rst``), and the port-register
check failed (12 registers, worst ``u_leaf_handoff.result_hit_q`` at
35.7 ps). The late registers are the east edge's ``leaf_res`` registers
under ``clkbuf_3_7_0_core_clk_regs``, which carries the gates of the four
stack files and two node data SRAMs besides its two tree buffers
(30.5 fF and 59.2 ps of slew on the tree-stage database).

Hold margin
-----------

``rtt_tile-8/hold_margin.tcl`` lists every endpoint under the
specification's 15 ps hold margin at FF with extracted parasitics, one mode
a session, with a cause for each (run on this run's ECO database; the full
lists stay in the build folder, the counts are)::

    func:  525 endpoints under 15 ps: 307 scan links through buffers, 110 scan links
           flop to flop with no cell between, 100 register data paths, 8 input ports
    shift:  82 endpoints under 15 ps: 69 input ports, 11 scan links flop to flop,
           1 register data path, 1 scan link through buffers

The same script on run rtt_tile-7's ECO database gave 681 in func (469 of
them scan links) and 21 in shift. The scan links behind the miss in func
are paths that ``scan_en`` opens; the specification's margin is not met,
and the ECO's flavour swaps cannot help the 110 direct flop-to-flop links.

Not run
-------

``[[rebuilt]]`` was left out of the configuration for this run, since the
committed views came from run rtt_tile-7 and could only fail. No
``--release`` run was made.
