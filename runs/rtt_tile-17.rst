Run rtt_tile-17: the layout of release 1.2
==========================================

This run lays out release 1.2. It is ``make signoff HANDOFF_RUN=rtt_tile-17
SIGNOFF_RECORD=1`` of commit 923cf93 (``git status`` clean) in an empty
build folder, a link to a folder outside the checkout, on a machine of 15
cores at 2.0 GHz with nothing else running beside it. It repeats run
rtt_tile-16 (``rtt_tile-16.rst``) at the same commit, whose build folder was
not there in this session. The design sources are those of commit 1c44c7d,
which the views name. Synthesis gave the
netlist that run rtt_tile-15 was laid out from, so the ECO started from
that run's routed database (``base/rtt_tile-15/``)::

    base: synthesized netlist d031c75ef031079e019153635349dda18eac5e1841e10aa3652c693970b0ff9e without attributes, as base/rtt_tile-15/SHA256SUMS lists

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis (``synth``)
     - 477 s
   * - Netlist check, unpacking and final stage of the base (``base-final``)
     - 435 s
   * - ECO, final stage and GDS (``eco``)
     - 885 s
   * - Hand-off views, six sessions
     - 193 s
   * - Sign-off (``-j 12``) and the project's checks, side by side
     - 57 min 55 s (the checks ended after 22 min 45 s)
   * - Whole command, 22:27:27 to 23:58:32 UTC
     - 5,465 s (1 h 31 min)

ECO
---

The ECO's lines (``build/rtt_tile-eco/logs/5_4_eco_1.log``)::

    eco balance: 823 port registers, arrival 412.8 to 487.4 ps, mean 458.5 ps, reference u_box_lanes.base_sign_m2[2]$_DFF_P_/CLK at 465.7 ps; 0 clock buffers swapped faster, 20 slower, 0 undone for setup; now 441.8 to 487.4 ps, mean 462.7 ps, reference 465.7 ps
    eco hold: 929 cells swapped to a slower flavour, 629 of them launching and 101 capturing registers (412 tries undone); 98 endpoints still below the 15.0 ps margin, 0 below 0; worst hold 5.0 ps
    eco setup: setup 6.0 ps, worst hold 5.0 ps; 0 hold swaps taken back
    eco: 948 swaps in all; SLVT 9376 of 109921 core cells (8.5%)

These equal run rtt_tile-16's and the ECO trial on the same base in run
rtt_tile-15 (``rtt_tile-15.rst``).

Sign-off
--------

``SIGNOFF FAIL rtt_tile (not signed off): 29 passed; failed: rebuilt; not
applicable: frozen, antenna, levels, record`` (``rtt_tile-17/signoff-summary.txt``).
``rebuilt`` failed because the committed ``views/`` still held release
1.1's views and no per-corner constraints, as a first run must. ``record`` wrote 17 figures to
``runs/signoff.csv`` (``--record``). Every other check passed, among them
``faults`` 5 of 5, so the port-register fault now turns a passing
``check-latency`` into a failing one. Sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run rtt_tile-17
   * - Setup, ``func``
     - +6.0 ps at SS, +153.3 ps at TT, +206.3 ps at FF
   * - Hold, ``func`` and ``shift``
     - +11.7 ps at SS, +10.1 ps at TT, +5.0 ps at FF
   * - ``scan_en`` to every ``SE`` pin, ``shift``
     - slack +329.6 ps at SS and +558.6 ps at FF against the 937.5 ps
       bound on each of the 12,981 pins, so the path takes at most 607.9 ps
       at SS and 379.0 ps at FF (``timing/shift/CORNER/sta.tsv`` of the
       sign-off folder)
   * - Port skew, ``core_clk``
     - 22.7 ps at SS, 18.7 ps at TT, 17.1 ps at FF
   * - Clock slew at clock pins, TT
     - 40.1 ps, 0 of 12,778 pins over 60 ps
   * - Data slew
     - 237.5 ps at SS, worst on a stack SRAM read clock gate's ``ENA``
   * - Static IR drop
     - 0.97% on ``VDD`` and on ``VSS``
   * - Power on the workload, TT
     - 54.2 mW, 26.5 mW of it in the SRAM macros
   * - Cells
     - 89,958 after synthesis, 110,311 placed, 14,524 um2
   * - Wire
     - 602,460 um on M2 to M7, 0 router violations
   * - DRC
     - 0 judged violations in 89 of 442 windows
   * - Coverage, mutants
     - 99.84% of lines, 99.38% of branches; 26 of 30 and 20 of 20 caught

The project's checks
--------------------

``make checks`` (``build/checks-signoff/``) passed every check but
``check-hold``::

    SCAN CHECK PASSED: 16 chains, longest 848 flops, on build/checks-signoff/scan/scan_netlist.v (303 s)
    RESET CHECK PASSED: both core apb on build/rtt_tile-eco/results/1_2_yosys.v in 39 s
    FLOORPLAN CHECK PASSED
    latency: core_clk at SS: budgets count from u_box_lanes.tmax_cull[6]$_DFF_P_/CLK, early 408.8 ps, late 464.1 ps (mean of all registers 436.5 ps)
    latency: core_clk at SS: 823 port registers, early -23.1 to +21.0 ps, late -22.4 to +23.2 ps from the reference
    latency: core_clk at FF: budgets count from u_ray_intake.ray_q[275]$_DFFE_PP_/CLK, early 244.3 ps, late 276.8 ps (mean of all registers 260.6 ps)
    latency: core_clk at FF: 823 port registers, early -16.6 to +8.1 ps, late -17.5 to +11.1 ps from the reference
    latency: PASS at SS
    latency: PASS at FF
    hold: FAIL SS func: 2 endpoints under the 15.0 ps margin, listed in build/checks-signoff/hold_func_SS.tsv
    hold: FAIL FF func: 98 endpoints under the 15.0 ps margin, listed in build/checks-signoff/hold_func_FF.tsv
    hold: FAIL SS shift: 2 endpoints under the 15.0 ps margin, listed in build/checks-signoff/hold_shift_SS.tsv
    hold: FAIL FF shift: 98 endpoints under the 15.0 ps margin, listed in build/checks-signoff/hold_shift_FF.tsv
    checks: check-hold FAILED

The ``apb_clk`` port registers lie within 2.4 ps of their reference at both
corners. The register file port table has every port positive, least setup
12.3 ps (result write, SS), least hold 16.0 ps (intake write, FF). The hold
lists are in ``rtt_tile-17/``; by
cause, at FF in each mode:

.. list-table::
   :header-rows: 1

   * - Cause
     - Endpoints
     - Worst (ps)
   * - scan link through cells
     - 42
     - +5.00 (``u_box_lanes.point_q[61]`` to ``u_ray_intake.ray_q[144]/SI``)
   * - SRAM input
     - 30
     - +6.06 (``u_node_cache.u_node_ram_3`` ``wd_in[120]``)
   * - register data path
     - 8
     - +7.25 (to ``u_leaf_handoff.g_entry[15].type_q[5]/D``)
   * - input port
     - 4
     - +7.70 (``scan_in[15]``)
   * - scan link, flop to flop
     - 14
     - +12.16
   * - at SS: ``scan_in[14]`` and ``scan_in[15]`` to the first flop of their chain
     - 2
     - +11.71

In its last round the hold repair found no cell on these paths that it
could swap: none had a slower flavour with 10 ps of setup slack through it
and no hold lost at another input. Buffering them needs a routed ECO, which no release
uses (the README, section Hold margin).

Against run rtt_tile-16
-----------------------

Every view that this run wrote equals run rtt_tile-16's once the run's name
is taken out of the first lines (``diff`` of the seven files that ``make
views`` copies), and so do the hold lists, the register file port tables,
the ECO's lines, ``runs/signoff.csv`` and every figure above. Only the
stage times differ.

Not run
-------

``doc/ports.rst`` was not written by the run; ``make ports
HANDOFF_RUN=rtt_tile-17`` wrote it afterwards from the same database, as did
``make picture PICTURE_DB=build/rtt_tile-eco/results/6_final.odb`` for
``layout.png``. ``.ci/run`` was not run beside this run.
