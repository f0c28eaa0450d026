Caura-RTT releases
==================

Each release hands over ``rtt_tile``, the flat ASAP7 hard macro of the ray
traversal tile, at 1.067 GHz with ten SRAM macros and ``RAYS`` = 16. The
newest release comes first.

Release 1.2
-----------

Release 1.2 is a new layout of the RTL that mends the four port defects
found in release 1.1 (Release 1.1, Found after the release), with
constraints and checks that time ``scan_en``, the port-register window and
the hand-off constraints as the specification states them. The outline, the
floorplan, the pins and the power grid are release 1.1's; the cells and
wires are new. Sign-off passes, and every project check passes but the
specification's 15 ps hold margin (Open items).

Run rtt_tile-15 placed and routed the RTL (``runs/rtt_tile-15.rst``), and its
routed database is committed, compressed, as ``base/rtt_tile-15/``. The
release's layout comes from run rtt_tile-17: ``make signoff
HANDOFF_RUN=rtt_tile-17 SIGNOFF_RECORD=1`` of commit 923cf93 from an empty
build folder (``runs/rtt_tile-17.rst``). It synthesized the RTL, checked
that the netlist is the one that ``base/rtt_tile-15/`` was laid out from,
and ran the ECO on that routed database, which balances the port registers'
clocks and repairs hold by threshold-voltage swaps only. The release commit
committed that run's views, ``runs/signoff.csv`` and records, and changed
nothing that the layout is built from. The release commit is cfbb92e, and
the release run is ``make signoff HANDOFF_RUN=rtt_tile-17`` at cfbb92e on
the same build folder (``runs/release-1.2.rst``).

How to build
~~~~~~~~~~~~

Check out commit cfbb92e and run ``make signoff HANDOFF_RUN=rtt_tile-17``
from an empty build folder. It synthesizes the RTL, stops unless the netlist
is the one that ``base/rtt_tile-15/`` was laid out from, unpacks that
database (a generated file, written by ``make base-pack`` from run
rtt_tile-15's detailed route), and runs the ECO, the final stage, the GDS,
the hand-off views, the sign-off command and the project's checks. ``make
signoff BASE=flow`` runs every stage from the RTL instead, the detailed
route included (3 h 52 min on fourteen threads in run rtt_tile-15).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Commit
     - cfbb92e; layout built from commit 923cf93,
       whose design sources are those of commit 1c44c7d
   * - Runs
     - rtt_tile-15 (placement and routing), rtt_tile-17 (ECO, views and
       sign-off) and release-1.2 (its sign-off again at the release
       commit), recorded in ``runs/``
   * - Sign-off verdict
     - at cfbb92e: ``SIGNOFF PASS rtt_tile: 31 passed; not applicable:
       frozen, antenna, levels`` (``rebuilt`` 7 of 7, ``record`` 19 of 19;
       ``runs/release-1.2.rst``); run rtt_tile-17 itself: ``SIGNOFF FAIL`` on
       ``rebuilt`` only, since the committed views were still release 1.1's
   * - Project checks
     - scan shift, four-state reset, outline and Vt mix, port-register
       window at SS and FF and the register file port table passed;
       ``check-hold`` failed (98 endpoints under 15 ps at FF in each mode, 2
       at SS), in run rtt_tile-17 and at cfbb92e, so ``make signoff`` exits 2
   * - ``.ci/run``
     - at cfbb92e, exit status 0 after 2,325 s (4 cores, beside the release
       run)

Results
~~~~~~~

Every figure is sign-off's or a project check's on run rtt_tile-17's final
database.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Target
     - Limit
     - Release 1.2 (release 1.1)
   * - Setup at SS, ``func``
     - 0 ps
     - +6.0 ps (+3.8 ps)
   * - Hold at SS and FF, ``func`` and ``shift``
     - 0 ps
     - +11.7 ps at SS, +5.0 ps at FF (+12.2 ps, +0.9 ps)
   * - Hold margin (specification)
     - 15 ps
     - not met: 98 endpoints at FF in each mode, 2 at SS (594 and 1)
   * - ``scan_en`` from its pin to every ``SE`` pin, ``shift``
     - 937.5 ps
     - 607.9 ps at SS, 379.0 ps at FF, on each of the 12,981 pins (not
       timed)
   * - Port registers against the register that the budgets count from,
       ``core_clk``
     - 30 ps, early and late, at every corner
     - met: at SS early -23.1 to +21.0 ps, late -22.4 to +23.2 ps; at FF
       early -16.6 to +8.1 ps, late -17.5 to +11.1 ps (not measured)
   * - Finished ray to ``ray_done``
     - 6 x ``RAYS`` + 1 = 97 cycles
     - 61 cycles at most in the sign-off bench (no bound)
   * - Clock slew at clock pins, TT
     - 60 ps
     - 40.1 ps (36.9 ps)
   * - Static IR drop, each rail
     - 3%
     - 0.97% on VDD and on VSS (1.02%, 0.99%; estimates, typical-only
       SRAM views)
   * - Power on the sustained workload
     - reported
     - 54.2 mW at TT (54.3 mW; estimates, typical-only SRAM views)
   * - Cells
     - reported
     - 89,958 after synthesis, 110,311 placed (89,355 and 109,188)
   * - SLVT share
     - 25% of cells
     - 8.5%, 9,376 of 110,311 cells (10.7%)
   * - Die area
     - at most 42,306 um2
     - 42,305.8 um2 (the same)
   * - Scan chains
     - at most 1,000 flops
     - 16 chains, longest 848 flops (845)
   * - DRC, LVS
     - sign-off
     - passed, 0 judged DRC violations
   * - Register file ports, least setup and hold slack
     - 0 ps, single cycle
     - 12.3 ps setup (result write, SS), 16.0 ps hold (intake write, FF)
       (23.2 ps, 15.3 ps)
   * - ``make signoff`` from an empty build folder
     - within six hours (issue)
     - 1 h 31 min on 15 cores at 2.0 GHz (1 h 41 min)

What changed for an integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every view was written from the new layout and names run rtt_tile-17 and
  commit 1c44c7d in its first lines. The outline, the pin positions and the
  supply straps are release 1.1's.
- A slot keeps at most 255 leaves without a result: a ray with 250 or more
  is not selected again until results bring it back to 249. The
  intersection unit must return each result without waiting for later
  ``leaf_out`` transfers of the same ray (interface, Transfers).
- Finished rays are retired in turn: with ``ray_done_ready`` at 1, a ray's
  ID is offered at most 6 x ``RAYS`` + 1 cycles (97) after its last result
  (interface, Collisions and order).
- The handshake outputs of each domain fall with its reset pin, without
  waiting for a clock edge (interface, Resets).
- ``node_req_tag[7:4]`` and ``leaf_out_slot[7:4]`` are 0 from reset on
  (interface, Constant and unused bits).
- The constraints come as one file for each mode and corner,
  ``rtt_tile_func_slow.sdc``, ``rtt_tile_func_fast.sdc``,
  ``rtt_tile_shift_slow.sdc`` and ``rtt_tile_shift_fast.sdc``, each with the
  port delays resolved at its own corner; they replace ``rtt_tile_func.sdc``
  and ``rtt_tile_shift.sdc``. ``scan_en`` is an asynchronous input, at most
  937.5 ps from its pin to every ``SE`` pin in ``shift``.
- Hold at FF reads +5.0 ps at worst, and 98 endpoints at FF and 2 at SS lie
  under the specification's 15 ps margin. Time hold at the chip flat with
  the block's SPEF (the integration notes, section Port budgets).

Open items
~~~~~~~~~~

``signoff/pending`` holds one row, ``check-hold``: the specification's 15 ps
hold margin, not met. ``make check-hold`` fails on 98 endpoints at FF in each
mode and 2 at SS, listed with slack and cause in
``runs/rtt_tile-17/hold_MODE_CORNER.tsv``: 42 scan links through cells, 14
scan links from flop to flop, 30 SRAM inputs, 8 register data paths and 4
input ports at FF, and ``scan_in[14]`` and ``scan_in[15]`` at SS. The ECO's
hold repair found no cell on these paths that it could swap to a slower
flavour without costing setup; buffering them needs a routed ECO, which no
release uses (the README, section Hold margin).

Release 1.1
-----------

Release 1.1 is release 1.0's routed layout with a new hold ECO of cell
flavours. The RTL, outline, floorplan, pins, power grid and every wire are
release 1.0's; 358 cells have another threshold-voltage flavour. It makes
the project's own timing readings and the hand-off SPEF agree with
sign-off's, brings the endpoints under the specification's 15 ps hold margin
from 635 to 594 at FF, and ``make signoff`` from an empty build folder takes
1 h 41 min on the slower machine of the project's kind (40 min before the
sign-off step), against 7 h 2 min for release 1.0. The margin
itself is not met (Open items).

The layout comes from run rtt_tile-12: ``make signoff HANDOFF_RUN=rtt_tile-12
SIGNOFF_RECORD=1`` of commit 1e53073 from an empty build folder
(``runs/rtt_tile-12.rst``). The release commit, 58d6b28, committed that
run's views, ``runs/signoff.csv`` and records, and changed nothing that the layout
is built from. The release run is ``make signoff HANDOFF_RUN=rtt_tile-12`` at
58d6b28 on the same build folder (``runs/release-1.1.rst``).

How to build
~~~~~~~~~~~~

Check out commit 58d6b28 and run ``make signoff HANDOFF_RUN=rtt_tile-12``
from an empty build folder. It synthesizes the RTL, stops unless the netlist
is the one that release 1.0's routed database was laid out from, unpacks
that database (``base/release-1.0/``, a generated file whose generator is
the flow's stages, ``BASE=flow``), and runs the ECO, the final stage, the
GDS, the hand-off views, the sign-off command and the project's checks. To
build release 1.0, check out commit 1c4e742 and run ``make signoff
HANDOFF_RUN=rtt_tile-10``; that runs the flow's detailed route.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Commit
     - 58d6b28; layout built from commit 1e53073
   * - Runs
     - rtt_tile-12 (layout) and release-1.1 (its sign-off again at the
       release commit), recorded in ``runs/``
   * - Sign-off verdict
     - at 58d6b28: ``SIGNOFF PASS rtt_tile: 31 passed; not applicable:
       frozen, antenna, levels`` (``rebuilt`` 5 of 5, ``record`` 18 of 18;
       ``runs/release-1.1.rst``); run rtt_tile-12 itself: ``SIGNOFF FAIL`` on
       ``rebuilt`` only, since the committed views were still release 1.0's
   * - Project checks
     - scan shift, four-state reset, outline and Vt mix, port registers and
       the register file port table passed, in run rtt_tile-12 and at
       58d6b28; ``check-hold`` failed in both (594 endpoints under 15 ps at FF
       in each mode, 1 at SS), so ``make signoff`` exits 2
   * - ``.ci/run``
     - at 58d6b28, exit status 0 after 1,732 s (5 cores, beside the release
       run)

Results
~~~~~~~

Every figure is sign-off's or a project check's on run rtt_tile-12's final
database, unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Target
     - Limit
     - Release 1.1 (release 1.0)
   * - Setup at SS, ``func``
     - 0 ps
     - +3.8 ps (+3.8 ps)
   * - Hold at SS and FF, ``func`` and ``shift``
     - 0 ps
     - +12.2 ps at SS, +0.9 ps at FF (the same)
   * - Hold margin (specification)
     - 15 ps
     - not met: 594 endpoints at FF in each mode, 1 at SS (635 at FF, 1 at
       SS, as run rtt_tile-11 read release 1.0 the same way)
   * - Hand-off SPEF against sign-off's extraction, hold at FF
     - within 1 ps (issue)
     - 0.0 ps on every one of the 3,192 worst endpoints
   * - Port registers, distance from the mean arrival
     - 30 ps (specification)
     - 23.9 ps at SS (the same)
   * - Clock slew at clock pins, TT
     - 60 ps
     - 36.9 ps (the same)
   * - Static IR drop, each rail
     - 3%
     - 1.02% on VDD, 0.99% on VSS (estimate, typical-only SRAM views)
   * - Power on the sustained workload
     - reported
     - 54.3 mW at TT (the same; estimate, typical-only SRAM views)
   * - SLVT share
     - 25% of cells
     - 10.7%, 11,666 of 109,188 cells
   * - Die area
     - at most 42,306 um2
     - 42,305.8 um2 (the same)
   * - Scan chains
     - at most 1,000 flops
     - 16 chains, longest 845 flops (the same)
   * - DRC, LVS
     - sign-off
     - passed, 0 judged DRC violations
   * - Register file ports, least setup and hold slack
     - 0 ps, single cycle
     - 23.2 ps setup (intake write, SS), 15.3 ps hold (result write, FF)
   * - ``make signoff`` from an empty build folder
     - within six hours (issue)
     - 1 h 41 min on 15 cores at 2.0 GHz (release 1.0: 7 h 2 min)

What changed for an integrator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The views were written again from the 1.1 layout. The LEF, pins and
  outline are release 1.0's; the LEF, the SDC files and the Liberty files
  name run rtt_tile-12 and commit 1e53073 in their first lines.
- The netlist differs from release 1.0's in the flavour of 358 cells
  (LVT, RVT and SLVT cells of one function share footprint and pins) and in
  nothing else; the GDS differs in those cells only.
- The hand-off SPEF is the flow's OpenRCX extraction of the routed block
  with the platform's rules, one extraction written under both corner names.
  Sign-off's own extraction reads the same hold on every one of the 3,192
  worst endpoints at FF (run rtt_tile-12). Read it before the SDC (the
  integration notes, section Port budgets).
- Hold at FF reads +0.90 ps at worst, the same path as in release 1.0, and
  594 endpoints lie under the specification's 15 ps margin, so the margin
  for the 4 to 6 ps that flat timing loses is not there on those paths. Time
  hold at the chip flat with the block's SPEF.

Open items
~~~~~~~~~~

``signoff/pending`` is empty at the release commit. Not met, and not judged
by sign-off: the specification's 15 ps hold margin. ``make check-hold``, now
one of the project's checks in ``make signoff``, fails on 594 endpoints at
FF in each mode and 1 at SS, listed with slack and cause in
``runs/rtt_tile-12/hold_MODE_CORNER.tsv``. Three recorded attempts and what
limits each are in ``runs/rtt_tile-12.rst``, section The hold margin; the
routed buffer ECO (``ECO_MODE=swap_route``), which would reach every
endpoint, needs about 45 minutes a pass of detailed routing on this tile.

Found after the release
~~~~~~~~~~~~~~~~~~~~~~~

Legal traffic at the ports shows four defects in release 1.1's RTL, and
three of its constraints and checks time less than the documents say.
Release 1.2 mends each of them (Release 1.2):

- A slot's outstanding-leaf count is 8 bits and wraps after 255 leaves of
  one ray without a result, so a ray can reach ``ray_done`` while results
  are still outstanding.
- Retire reads the lowest slot in RETIRE, so a finished ray in a high slot
  can wait without bound while low slots are refilled and finish again.
- ``ray_in_ready``, ``node_fill_ready``, ``node_req_valid``,
  ``leaf_out_valid``, ``ray_done_valid``, ``apb_pready`` and
  ``apb_pslverr`` are registers with a synchronous reset and can stand at 1
  at the first clock edge of a reset, so a transfer at that edge is lost.
- ``leaf_out_slot`` bits [7:SLOT_BITS] come from flip-flops without reset
  and are not 0 until the first leaf is loaded.
- ``scan_en`` is held constant in both sign-off modes, so its paths are
  timed in neither.
- The port-register check compared late arrivals with the port registers'
  own mean at SS only, not with the register that the port budgets count
  from at SS and FF; measured that way, release 1.0's routed layout misses
  the 30 ps window at SS before its ECO.
- The hand-off constraints give port delays resolved at SS only.

Release 1.0
-----------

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

Sign-off
~~~~~~~~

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
~~~~~~~~~~~~~~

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
^^^^^^^^^^^^^^^^^^^^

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
~~~~~~~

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
~~~~~~~~~~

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
