Run rtt_tile-7: make signoff with the ECO's slew step
=====================================================

``make signoff`` in a clean checkout of commit 18425be,
with an empty build folder, started 22:36 UTC on 2026-12-24; twelve
threads, seed 42. Changes against run rtt_tile-6:

- ``flow/vt_swap.tcl`` and ``flow/eco.tcl``: the ECO ends by swapping the
  driver of every pin above 240 ps of slew to its next faster flavour
  (``vts_repair_slew``);
- ``flow/grt.tcl``: ``set_routing_layers -clock M4-M7``, which had no effect,
  is taken out;
- ``signoff/pending``: the slew row is gone, and the port-register check's
  miss stands as a row of the project's own (``clock_latency``).

Reproducibility
---------------

Every stage up to routing gave the same result as run rtt_tile-6: the
placed database (``3_place.odb``) and the routed one (``5_route.odb``) are
byte-identical to run rtt_tile-6's (sha1 6352fb30... and 92f874f0...).
Before the run, a global route from run rtt_tile-6's tree-stage database
with the new ``flow/grt.tcl`` printed the same repair table and 763,210 um,
and it was stopped there. The ECO's final database is byte-identical to the
one that the same ECO wrote on a copy of run rtt_tile-6's routed database
in a folder outside the checkout, on which a whole ``signoff run`` had
ended SIGNOFF OPEN before this run reached its sign-off.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synth
     - 327 s
     -
   * - floorplan
     - 74 s
     -
   * - place
     - 564 s
     -
   * - cts
     - 627 s
     - as run rtt_tile-6
   * - route
     - 7,095 s
     - global route 763,210 um, no overflow; detailed route violations
       26,063, 3,279, 2,209, 58, 14, 14, 0
   * - final
     - 351 s
     -
   * - eco
     - 497 s
     - balance: 25 clock buffers faster, 5 slower, port registers 433.2 to
       497.5 ps (mean 457.1 ps); hold: 188 cells slower, 680 endpoints
       below the 15 ps margin, none below 0, worst 5.1 ps; 2 hold swaps taken
       back for setup; slew: one driver (``place15913``, BUFx5 LVT to SLVT,
       27 loads) took all 13 pins above 240 ps under it; 217 swaps, SLVT
       10,739 of 108,674 core cells (9.9%)

After the slew swap the ECO's own session read a worst setup slack of
-567.6 ps (``eco: after repair`` in ``5_4_eco_1.log``). ``report_checks`` in
a copy of that session printed +6.4 ps for the worst ``core_clk`` path and
positive slack in every group; a new session on the written database read
+6.4 ps, and sign-off read +6.4 ps. The number is the timer's incremental
worst slack after ``replace_cell``, not the design's.

Verdict
-------

``make signoff``: **SIGNOFF OPEN**, "26 passed; open: rtl, ir, clocks; not
applicable: frozen, antenna, rebuilt, levels, faults" (sign-off finished at
about 01:50 UTC). Every miss is on the pending list. Excerpt:
``runs/rtt_tile-7/signoff-summary.txt`` (written by
``runs/report_summary.py``). The target then ran ``make checks`` and exited 1,
since the port-register check failed; that miss stands in ``signoff/pending``
as the project's own row ``clock_latency``.

Sign-off figures: setup +6.4 ps at SS, +133.6 ps at TT, +188.7 ps at FF
(func); hold +18.0 ps at SS and +5.1 ps at FF, in func and in shift; port
skew 42.8 ps against sign-off's 46.9 ps; data slew passed (the electrical
group, 19 of 19 items); clock slew 122.9 ps at TT on 85 of 12,693 pins; IR
drop 8.88% on VSS and 6.41% on VDD at ``u_traverse_ctrl.u_stack_ram_2``;
power 82.2 mW, 54.5 mW of it in the macros; 109,070 placed cells,
utilisation 57.2%; 588,663 um of wire; DRC 0 judged violations (41,714
markers in stock-block rules); LVS, equivalence, crossings, structure,
gate-level bench, bench, coverage (99.84% of lines, 99.37% of branches),
mutants (86.7%, control 90%) and the record (18 of 18 figures within 2% of
``runs/signoff.csv``) passed; antenna not applicable; rtl: 7,126 registers
and 30 SRAM inputs not proved, as in runs rtt_tile-5 and rtt_tile-6.

The project's checks
--------------------

Scan shift passed (16 chains, longest 842 flops, 243 s to build). The reset
check passed for both resets, the core alone and the APB alone. The layout
check passed the outline (49.9% starting utilization), macros, pins,
layers, chains and SLVT share (9.8%: 10,739 of 109,070 cells). The
port-register check failed: 2 of 823 ``core_clk`` port registers more than
30 ps from the mean late arrival of 457.1 ps at SS, worst
``u_node_cache.u_wake.g_slot[5].entry_bits[3]`` at 40.4 ps; ``apb_clk``: 74
registers within 2.0 ps. The register file port table is the same as run
rtt_tile-6's, every port positive: least setup 26.9 ps (intake write, SS),
least hold 17.2 ps (intake and result write, FF).
``runs/rtt_tile-7/port_table_ss.rst`` and ``port_table_ff.rst`` are the
tables that ``make port-table`` (``checks/port_table.tcl``) wrote in this
run, copied unchanged.

Found beside the run
--------------------

While the run routed, the open items were looked into on run rtt_tile-6's
results (the same database up to the ECO):

- IR: with the macros at the specification's macro power alone the same
  grid reads 2.48% and 2.56%; with each macro clock gated by its enables,
  3.89% and 2.83% (``runs/rtt_tile-6/ir-macro-power``).
- Clock slew: present on the tree stage's database before routing (95 pins
  over 60 ps at TT from placement estimates); ``repair_clock_nets`` with a
  50 um wire limit took every pin under 60 ps there.
- rtl: a synthesis with ``-nofsm`` leaves the count nearly unchanged
  (``runs/rtt_tile-6/rtl-trials.rst``).

Branches ``macro-clock-gates`` (commit f919e35: gates on the macro clocks,
bench and unit benches passed, synthesis gave 14 ICGx1 for them, not laid
out) and ``clock-leaf-repair`` (commit 9f4926b: ``repair_clock_nets -max_wire_length 40``
in the tree stage; in a trial of that stage at three threads the port
registers' late side moved to 69.6 ps from the mean, and the stage was
stopped in hold repair to leave memory to this run's detailed route) hold
those fixes for the next run.
