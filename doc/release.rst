Caura-RTT release 1.0
=====================

Release 1.0 hands over ``rtt_tile``, the flat ASAP7 hard macro of the ray
traversal tile, at 1.067 GHz with ten SRAM macros and ``RAYS`` = 16.

The layout comes from run rtt_tile-10: ``make signoff
HANDOFF_RUN=rtt_tile-10`` of commit 16d1926 from an empty build folder,
through the ECO to GDS, the hand-off views, the whole sign-off run on the
ECO's results and the project's own checks (``runs/rtt_tile-10.rst``).
Commit 1c4e742 then committed that run's views, its sign-off record
(``runs/signoff.csv``) and an empty pending list, and changed nothing that
the layout is built from. The release run is ``make signoff
HANDOFF_RUN=rtt_tile-10`` in a clean checkout of 1c4e742 on run
rtt_tile-10's build folder, which kept every stage by the content of its
inputs and wrote the views again, and ``signoff run signoff/rtt_tile.toml
--release`` on the same results (``runs/release-1.0.rst``).

Release
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Commit
     - 1c4e742
   * - Runs
     - rtt_tile-10 (layout) and release-1.0 (its sign-off again at the
       release commit), recorded in ``runs/``
   * - Sign-off verdict
     - ``make signoff``: ``SIGNOFF PASS rtt_tile: 31 passed; not applicable: frozen, antenna, levels``; ``--release``: the same line
   * - Project checks
     - all passed in run rtt_tile-10 and in the release run: scan shift (16
       chains, longest 845 flops), four-state reset (both resets, each
       alone), outline and Vt mix, port registers (within 23.9 ps of the
       mean at SS), register file port table

The block is signed off only if the verdict is SIGNOFF PASS and every
project check passed.

Hand-off views
--------------

The views are written by ``flow/handoff.tcl`` from the ECO's final database,
one OpenROAD session for each corner and mode. Each names the run and the
commit of its design sources in its first lines (the Liberty files in their
``comment`` attribute). That commit is the last one that changed ``rtl/``,
``flow/``, ``Makefile`` or ``design.json``, so the views of run rtt_tile-10
name commit e9db870 although the run was made at commit 16d1926. How to
read them is given in the Caura-RTT integration notes, section Views.

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - File
     - Committed
     - Content
   * - ``rtt_tile.lef``
     - ``views/``
     - abstract: pins, M8 and M9 supply pins, M1 to M7 obstructions
   * - ``rtt_tile_slow.lib``, ``rtt_tile_fast.lib``
     - ``views/``
     - timing models at SS and FF, ``func`` mode
   * - ``rtt_tile_func.sdc``, ``rtt_tile_shift.sdc``
     - ``views/``
     - constraints of each mode, port delays resolved at SS
   * - ``rtt_tile.gds``
     - no
     - layout
   * - ``rtt_tile.v``
     - no
     - final netlist
   * - ``rtt_tile_slow.spef``, ``rtt_tile_fast.spef``
     - no
     - parasitics, one extraction under both corner names
   * - ``doc/ports.rst``
     - yes
     - port table, written by ``make ports``
   * - ``runs/rtt_tile-N/port_table_ss.rst``, ``port_table_ff.rst``
     - yes
     - register file port table, written by ``make port-table-record``

Rebuilding the views
~~~~~~~~~~~~~~~~~~~~

You rebuild the views of a run whose build folder you have with::

    make handoff-eco HANDOFF_RUN=rtt_tile-N
    make views
    make ports HANDOFF_RUN=rtt_tile-N
    make port-table-record RUN=rtt_tile-N FLOW_WORK=build/rtt_tile-eco

``make signoff HANDOFF_RUN=rtt_tile-N`` builds them on the way, so after
such a run only the last three lines are needed. The six OpenROAD sessions
of ``handoff-views`` took about eight minutes on run rtt_tile-10's database. ``handoff-eco`` only
rewrites the views when the ECO stage is up to date; ``make handoff-views
FLOW_RESULTS_DIR=DIR`` writes them from any results folder.

Sign-off's ``rebuilt`` check compares each committed view with the one just
built, word for word for the LEF and SDC, and within 1% or 0.5 ps for the
Liberty figures (the ``comment`` attribute is not compared). The first line
of every view names the run, so the views match only when they come from an
identical database with the same ``HANDOFF_RUN``. The commit named there
changes only with the design sources, so a commit of documents or views
alone, such as the release commit, leaves the views comparable. A first run
cannot pass the check with views that it builds itself, because they can be
committed only after it. You commit them and run sign-off again on the same build folder
(``make signoff HANDOFF_RUN=rtt_tile-N``, which keeps every stage whose
inputs are unchanged): the views are then rebuilt from the same database
and must equal the committed ones.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Target
     - Limit
     - Closing run
   * - Setup at SS, ``func``
     - 0 ps
     - +3.8 ps
   * - Hold at SS and FF, ``func`` and ``shift``
     - 0 ps
     - +12.2 ps at SS, +0.9 ps at FF
   * - Hold margin (specification)
     - 15 ps
     - not met: 892 endpoints in ``func`` and 17 in ``shift`` under it at
       FF; with the flow's extraction two input paths read -1.6 and
       -1.0 ps
   * - Port registers, distance from the mean arrival
     - 30 ps (specification)
     - 23.9 ps at SS, 20.4 ps at FF
   * - Clock slew at clock pins, TT
     - 60 ps
     - 36.9 ps
   * - Static IR drop, each rail
     - 3%
     - 1.01% on VDD, 0.99% on VSS (estimate, typical-only SRAM views)
   * - Power on the sustained workload
     - reported
     - 54.3 mW at TT (estimate, typical-only SRAM views)
   * - SLVT share
     - 25% of cells
     - 10.7%
   * - Die area
     - at most 42,306 um2
     - 42,305.8 um2 (251.91 x 167.94 um)
   * - Scan chains
     - at most 1,000 flops
     - 16 chains, longest 845 flops
   * - DRC, LVS
     - sign-off
     - passed, 0 judged DRC violations
   * - Netlist against the RTL
     - sign-off ``rtl``
     - passed; one compare point rests on 20,000 random cycles
   * - Register file ports, least setup and hold slack
     - 0 ps, single cycle
     - 23.7 ps setup (intake write, SS), 15.3 ps hold (result write, FF)

Every figure is sign-off's or a project check's on run rtt_tile-10's ECO
database.

Open items
----------

``signoff/pending`` is empty at the release commit. Not judged by sign-off
and not met:

- the specification's 15 ps hold margin after the ECO, on 892 endpoints in
  ``func`` and 17 in ``shift`` at FF, listed with their causes in
  ``runs/rtt_tile-10/hold_margin_func.tsv`` and ``hold_margin_shift.tsv``;
- with the flow's extraction (the hand-off SPEF) two input paths read hold
  below 0 at FF (``scan_in[14]`` -1.6 ps, ``ray_in_data[204]`` -1.0 ps),
  where sign-off's own extraction reads every path positive; the cause of
  the difference was not analysed at the release.

Run rtt_tile-11, made after the release, rebuilt this layout and found both
items misread. The hand-off SPEF reads the same as sign-off's extraction on
every endpoint. The script that made the lists read the constraints before
the parasitics, so the port budgets counted from a register picked on
unannotated wires and every input path read about 10 ps less hold, and in
``shift`` it left every register behind a clock gate untimed. Read as
sign-off reads hold, no path is below 0, and the margin is missed on 635
endpoints at FF in each mode (``runs/rtt_tile-11.rst``).

The hand-off constraints give port delays resolved at SS. At FF the port
registers' clock arrives earlier, and the integration notes, section Views,
say how to derive the FF delays from the registers named in each file.
