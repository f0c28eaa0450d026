Run rtt_tile-10: make signoff from an empty build folder
=========================================================

This run is ``make signoff HANDOFF_RUN=rtt_tile-10`` in a new clone of the
repository at commit 16d1926, with an empty build folder (a link to a
folder outside the checkout) and the flow's twelve threads. It
lays out the design of run rtt_tile-9, whose build was lost before its
sign-off step (``rtt_tile-9.rst``): commit 16d1926 differs from e9db870,
the commit of that run's ECO, only in ``views/`` and the sign-off
configuration's ``[[rebuilt]]`` entries.

The stages that rtt_tile-9 ran from the same inputs came out the same with
the same thread count. The tree stage's log gave the same gate sizes and the
same balance line::

    cts balance: 822 port registers, arrival 399.1 to 554.1 ps, mean 494.7 ps; 0 delay buffers removed, 4 clock buffers sized up, 8 clock gates and 2 leaf buffers raised, 45 delay buffers added and 30 of them taken out again; now 474.5 to 529.4 ps, mean 502.2 ps

and global routing inserted the same 675 hold buffers, to the same worst
hold::

    final |       0 |     675 |            0 |    +0.3% |  15.004 |   0.000 | u_node_cache.u_tag_compare.holder$_DFF_P_/SI
    Took 659 seconds: repair_timing -setup_margin 0 -hold_margin 15 -repair_tns 100 -verbose

Stage times (wall clock, from the stage logs): synthesis 4 min 39 s,
floorplan 1 min 11 s, placement 8 min 59 s, tree 10 min 50 s, global
routing with its repair 16 min 38 s.

Routing, final stage and ECO
----------------------------

Detailed routing took 1 h 42 min 36 s with twelve threads (peak memory
38.2 GB) and ended with no violation::

    [INFO DRT-0199]   Number of violations = 26685.
    [INFO DRT-0199]   Number of violations = 3669.
    [INFO DRT-0199]   Number of violations = 2501.
    [INFO DRT-0199]   Number of violations = 75.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.

The ECO (swap mode, 581 s) gave the same lines as the second ECO of run
rtt_tile-9::

    eco balance: 822 port registers, arrival 426.0 to 497.7 ps, mean 464.5 ps; 7 clock buffers swapped faster, 6 slower, 0 undone for setup; now 440.8 to 488.0 ps, mean 464.7 ps
    eco hold: 527 cells swapped to a slower flavour, 77 of them launching and 1 capturing registers (224 tries undone); 831 endpoints still below the 15.0 ps margin, 1 below 0; worst hold -3.8 ps
    eco setup: setup 3.8 ps, worst hold -3.8 ps; 2 hold swaps taken back
    eco slew: 3 drivers swapped to a faster flavour; 0 pins still above 240.0 ps, 0 above the SDC's 250.0 ps
    eco: 540 swaps in all; SLVT 11664 of 108798 core cells (10.7%)

The ECO reads both corners in one session and reported a worst hold of
-3.8 ps; sign-off, one corner at a time, reads every hold path positive
(+12.2 ps at SS, +0.9 ps at FF, below). Run rtt_tile-8 showed the same kind
of gap (ECO -3.8 ps, sign-off +6.1 ps at SS and +3.1 ps at FF).

The hand-off views were then written. Sign-off's ``rebuilt`` compared them
with the committed views of run rtt_tile-9: the two Liberty files matched
(their ``comment`` attribute, which names the run, is not compared), and the
LEF and the two SDC files differed only in the line that names the run
(``diff`` of each committed file of commit 16d1926 against the file of this
run, as committed in 1c4e742).

Sign-off
--------

``make signoff`` built everything up to the hand-off views. Its sign-off
step was stopped as it started (it had printed ``lock`` and ``rebuilt``)
and run again by hand in the same checkout with ``--record`` (``signoff run
signoff/rtt_tile.toml -j 8 -D flow_work=build/rtt_tile-eco --record``),
because the design's figures had moved since run rtt_tile-8 and the record
check compares them with ``runs/signoff.csv``; that run wrote the file. The
project's checks ran as the target gives them (``make checks
FLOW_WORK=build/rtt_tile-eco``), beside it. The excerpt of the report is
``rtt_tile-10/signoff-summary.txt``. Verdict::

    SIGNOFF FAIL rtt_tile (not signed off): 26 passed; failed: slack, rebuilt, goals, faults; not applicable: frozen, antenna, levels, record

Every failed item was of two kinds. Three are the pending rows of run
rtt_tile-8 (setup, die area, the port-register fault), under which nothing
failed any more (``nothing fails under the pending row ...: remove the
row``). The other three are the LEF and the two SDC views, which named
rtt_tile-9 and not this run. Every measured item passed:

.. list-table::
   :header-rows: 1

   * - Item
     - rtt_tile-8
     - rtt_tile-10
   * - Setup at SS, ``func``
     - -13.3 ps
     - +3.8 ps, ``u_box_lanes.origin_q[85]`` to ``u_box_lanes.small_sticky_s1[2]/D``
   * - Hold at SS / FF (both modes)
     - +6.1 / +3.1 ps
     - +12.2 ps (``scan_in[14]`` to ``u_ray_state_file.g_slot[11].node_field[6]/SI``) / +0.9 ps (``u_box_lanes.types_m2[23]`` to ``u_box_lanes.types_mode[23]/D``)
   * - Port skew, ``core_clk`` at SS
     - 34.2 ps
     - 30.6 ps against 46.9 ps, 0 of 822 port registers over
   * - Clock slew at TT
     - 40.8 ps
     - 36.9 ps, 0 of 12,741 pins over
   * - Static IR drop, VDD / VSS
     - 0.98% / 1.00%
     - 1.01% / 0.99%
   * - Die
     - 42,446.4 um2
     - 42,305.8 um2 (251.91 x 167.94 um)
   * - Power on the workload, TT
     - 54.7 mW
     - 54.3 mW (macros 26.7, clock 7.2, leakage 1.5)
   * - Placed cells
     - 110,629
     - 109,188
   * - Wire length
     - 606,121 um
     - 595,545 um
   * - DRC
     - 0 judged
     - 0 judged (57,814 markers in the 17 rules that stock blocks break)
   * - Netlist against the RTL
     - passed
     - passed; 12,770 of 12,771 registers proved, one point
       (``u_scheduler.slots_in_use[1]``) rests on 20,000 random cycles

Project checks
--------------

``make checks`` passed every check:

- scan shift: ``SCAN CHECK PASSED: 16 chains, longest 845 flops`` (chain 0
  78 flops on ``apb_clk``, chains 1 to 15 843 to 845 flops; chains 1, 8
  and 12 invert);
- four-state reset: ``RESET CHECK PASSED: both core apb``;
- outline and Vt mix: ``FLOORPLAN CHECK PASSED`` (die 251.91 x 167.94 um,
  SLVT 10.7%, 11,664 of 109,188 standard cells);
- port registers: ``latency: core_clk: every port register within 30 ps of
  the mean late arrival 464.7 ps (worst 23.9 ps)`` at SS; the same script
  at FF (run by hand with ``CHECK_CORNER=FF``) gave every register within
  20.4 ps of 278.0 ps. This closes review finding B1 and the
  ``clock_latency`` row;
- register file port table (``rtt_tile-10/port_table_ss.rst`` and
  ``_ff.rst``): every port positive, least setup 23.7 ps (intake write, SS),
  least hold 15.3 ps (result write, FF).

Sign-off's ``faults`` check ran the five project-check faults, and each
turned its check from pass to fail.

Hold margin
-----------

``rtt_tile-8/hold_margin.tcl`` listed every endpoint under the
specification's 15 ps hold margin at FF, one mode a session, on the ECO's
database with the flow's extraction. The lists are committed as
``rtt_tile-10/hold_margin_func.tsv`` and ``hold_margin_shift.tsv``, each
endpoint with its slack, start point and cause::

    func:  892 endpoints under 15 ps: 328 scan links through buffers, 290 input ports,
           165 register data paths, 109 scan links flop to flop with no cell between
    shift:  17 endpoints under 15 ps: 15 scan links flop to flop, 2 input ports

The specification's 15 ps margin is therefore **not met**. By cause:

- scan links (437 in ``func``) are the paths into the flops' scan inputs,
  which the timer checks in ``func`` as well; 109 of them join two flops
  directly, with no cell between that a flavour swap could slow;
- input ports (290 in ``func``: 234 ``ray_in_data``, 21 ``leaf_res_tmax``,
  17 ``node_fill_data``, 10 ``scan_in``, 6 ``node_fill_tag``, 2
  ``leaf_res_slot``): their least input delay counts from the FF reference
  register's early arrival (245.1 ps), so a register clocked later than
  that keeps less of the margin; the cells on each path were not read one
  by one;
- register data paths (165): the ECO swaps a cell to a slower flavour only
  where setup through it keeps 10 ps (``ECO_SETUP_KEEP``); these endpoints
  were not read path by path.

This script read two input ports **below 0** at FF where sign-off read
every hold path positive: ``scan_in[14]`` to
``u_ray_state_file.g_slot[11].node_field[6]/SI`` at -1.6 ps and
``ray_in_data[204]`` to ``u_ray_intake.ray_q[204]/D`` at -1.0 ps. The
script reads the flow's extraction (``6_final.spef``), and sign-off
extracts the layout again with its own rules; the difference between the
two readings was not analysed further. It is a weakness of this run: an
integrator who times the block with the flow's SPEF sees these two misses.

Weaknesses
----------

- Hold at FF is +0.9 ps at sign-off, with 8 ps of uncertainty inside it:
  positive, with little room. Flat timing at the top read hold 4 to 6 ps
  worse than a block alone on another design of this kit (the sign-off
  command's help on closing, section on ASAP7 at 20,000 cells and more);
  the block keeps no margin for that.
- The hold margin of 15 ps is missed on 892 endpoints in ``func`` and 17 in
  ``shift`` (above).
- The ECO's own hold reading (-3.8 ps) disagrees with sign-off's (every
  path positive); the ECO's session loads both corners at once, which the
  sign-off command's help on closing names as a cause of such gaps. The
  ECO was not changed to read one corner at a time.
- With the flow's extraction, two input paths read hold below 0 at FF
  (section Hold margin).
