The rtl comparison: merged copies and joined memory words
=========================================================

Sign-off's ``rtl`` check pairs each flip-flop of the netlist with a register
of the RTL, mostly by name, and proves next states from those pairs. In runs
rtt_tile-6 and rtt_tile-7 it left more than 7,000 registers unproved. Every
run below is ``signoff run signoff/rtt_tile.toml --only rtl -j 4`` (or
``-j 2``) on a scratch work folder whose ``results/6_final.odb`` is the
synthesized database, with ``results/1_2_yosys.v`` beside it. The folders
are ``rtlA`` (run A) and ``rtl-equiv/keep1``, ``rtl-equiv/mem``,
``rtl-equiv/mem_nofsm``, ``rtl-equiv/nokeep_run`` and
``rtl-equiv/commit_run``, all in one folder outside the checkout.

Cause
-----

Run A, on the synthesized database of run rtt_tile-7, printed::

    fail registers: 7137 of 12629 registers' next states differ from the RTL: u_ray_retire.free_slot[0], ...
    fail macros: 30 of 1471 macro inputs differ from the RTL: u_traverse_ctrl.u_stack_ram_3.u_macro/raddr_in[0], ...
    note: 164 registers of the RTL have no partner: u_leaf_handoff.carried_types_q[1][1], ...
    note: 59 registers of the final netlist have no partner: u_box_lanes.group_plane[0], ...

Of the 7,137, points.txt calls 7,112 ``unmatched``, which means that the
difference comes only through registers with no partner. Those registers
fall into three groups.

- Copies that Yosys merged. The RTL registers the same signal in two units
  in several places: ``c1_valid`` at the top and ``u_leaf_handoff.issue_q``,
  ``c2_valid`` and ``u_traverse_ctrl.c2_valid_q``, ``c3_valid`` and
  ``u_node_cache.u_tag_compare.c3_valid``, ``u_box_lanes.valid`` and the
  top's ``stage_valid``, and others. After flattening, opt_merge keeps one
  flop of each pair. In the netlist ``c1_valid`` is driven through an
  inverter and a buffer from ``u_leaf_handoff.issue_q$_SDFF_PP0_``, so the RTL's
  ``c1_valid`` has no partner (points.txt: ``only in the RTL: c1_valid``).
  Several of those copies enable the RTL's clock gates (``u_c2_node_gate``
  on ``c1_valid``, ``u_box_lanes.u_gate_cull`` on ``valid[6]``), and a gated
  register's next state depends on its gate's enable. Every register behind
  such a gate stays unmatched. This is why the unproved registers were
  nearly all gated ones.
- Memory words. The reader turns the unpacked arrays ``carried_types_q``,
  ``lane_record_q``, ``lane_row_q`` (``u_leaf_handoff``) and ``stage_slot``
  (top) into Yosys memories. The flow's memory passes widen each one into a
  single word before they map it, so the flops of the ten 3-bit stages of
  ``carried_types_q`` are named as bits of one word (``carried_types_q[0][0]``
  to ``[0][26]``), where the RTL has ``carried_types_q[1][1]``. ``lane_record_q`` and ``lane_row_q``
  select the queue entries' clock gates (``u_leaf_handoff.g_entry[*]``), so
  these entries stay unproved even with the copies kept (run B).
- State recoding. The FSM pass recodes ``u_ray_retire.free_slot`` (4 bits)
  into 16 one-hot flops. Sign-off reports it as ``differs registers
  u_ray_retire.free_slot[0]`` to ``[3]``, along with 12 netlist flops without
  a partner and ``u_scheduler.slot_retire``, whose scheduler decodes
  ``free_slot``.

The 30 stack-RAM and SRAM inputs of run A are proved from run B on, once
the copies are kept.

Fix
---

``flow/synth_keep.tcl`` is a new ORFS hook (``SYNTH_CANONICALIZE_TCL`` in
``flow/config.mk``). It runs after the reader, before any optimization:

- ``memory_collect`` and ``memory_map`` map each array to flip-flops one word
  at a time, with the names the RTL has (``carried_types_q[1][1]``);
- ``setattr -set keep 1 t:$*dff*`` marks every flip-flop keep, so that
  opt_merge leaves each copy in its place. Enables and synchronous resets
  are still mapped as before, and the flop cells are the same.

``SYNTH_ARGS`` is now ``-noabc -nofsm``, so state registers keep the RTL's
encoding. ``flow/flow.mk`` adds the hook to the synthesis stage's inputs. No
RTL file changes, and no register is left out of the comparison.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis
     - Registers not proved
     - Macro inputs not proved
     - points.txt
     - Without partner (RTL, netlist)
   * - A
     - run rtt_tile-7's
     - 7,137 of 12,629
     - 30 of 1,471
     - 7,112 unmatched, 25 differing, 4 undecided
     - 164, 59
   * - B
     - keep on flip-flops
     - 1,266 of 12,691
     - 0 of 1,471
     - 1,076 unmatched, 190 differing, 7 undecided
     - 80, 16
   * - C
     - B and memories mapped by the hook
     - 20 of 12,756
     - 0 of 1,471
     - 12 unmatched, 8 differing, 7 undecided
     - 0, 12 (``free_slot[4]`` to ``[15]``)
   * - D
     - C and ``-nofsm`` (the committed settings)
     - 0 of 12,757 differing, 1 undecided
     - 0 of 1,471
     - 1 undecided (``u_scheduler.slots_in_use[1]``)
     - 0, 0
   * - E
     - memories mapped and ``-nofsm``, no keep
     - 344 of 12,798
     - 0 of 1,471
     - 344 differing, 50 undecided
     - 0, 0

Run D passed every item of ``rtl``: 183 of 183 outputs, 12,756 of 12,757
next states, 12,741 clocks and resets and 1,471 of 1,471 macro inputs proved,
and ``0 differences from the RTL in 64 random runs of 20000 cycles``. The check
notes ``not a full proof: 1 of 39893 compare points rest on 20000 random
cycles (u_scheduler.slots_in_use[1])``, which its rules accept for rtl. Its
only failure was ``nothing fails under the pending row rtt_tile:rtl: remove
the row``, so that row is gone from ``signoff/pending``. Run E shows that
the keep attribute is needed. Without it, opt_merge joins 4 of the 48
``lane_record_q`` flops, and all 344 differing registers are queue entries
of ``u_leaf_handoff`` (``node_q``, ``type_q``, ``slot_q``), whose clock gates
``lane_record_q`` selects.

``make synth`` with the committed settings wrote a ``1_2_yosys.v`` that is
byte-identical to run D's. The same check on that build's own database
(``commit_run``), with the row gone from ``signoff/pending``, printed
``PASS  rtl  7 of 7 items passed, 210 s`` and the same note on
``slots_in_use[1]``. The same again on a merge of this branch with main at
commit cff7cd7, whose SRAM wrappers add 14 clock gates (``ICGx4``), printed
``PASS  rtl  7 of 7 items passed, 210 s`` with the same note
(``merge_run``).

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Flip-flops
     - Cells in ``1_2_yosys.v``
     - Std-cell area (um2)
   * - run rtt_tile-7
     - 12,693
     - 88,871
     - 19,861.3
   * - committed settings
     - 12,825
     - 89,110
     - 19,895.7

The flop cells are the same (``DFFHQNx1`` and four ``DFFASRHQNx1``), as are
the 193 clock gates. ``make floorplan`` on this synthesis ran through (62 s).
Its dead-logic removal printed ``Removed 144 unused instances and 144 unused
nets`` (0 in run rtt_tile-7), and then ``scan: 12737 flops swapped to
SDFHx1`` (12,689 before). So 84 of the synthesized flops are ones that
nothing reads, directly or through other flops (42 bits of
``u_box_lanes.step_frame`` have no load at all). Yosys used to remove them,
and keep now leaves that to the floorplan. The floorplan holds 48 more
flops than run rtt_tile-7: 61 kept copies, less the 13 that the FSM pass
used to add (``free_slot`` 16 flops, now 4, and ``u_apb_slave.state`` 3, now
2). The outline is unchanged (``core 245.43 x 163.62 um``, from 11,613.2 um2
of cells against 11,578.9 um2).

Placement
---------

``make place`` (4 threads, 508 s) on the same build passed its own check
(``place check: constraints, endpoints, macros and supplies are clean``) and
stitched 16 chains of 78 (``apb_clk``) and 843 to 845 flops, against 79 and
up to 842 in run rtt_tile-7. ``flow/timing_summary.tcl`` at SS on both
placed databases, with ideal clocks and placement parasitics:

.. list-table::
   :header-rows: 1

   * - Placed database
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Worst endpoint
     - SLVT
   * - run rtt_tile-7
     - -9.0
     - -53.6
     - -1.1
     - ``u_box_lanes.magnitude_a[81]``
     - 11.4%
   * - committed settings
     - -40.2
     - -64.9
     - -1.4
     - ``u_leaf_handoff.credit_ok``
     - 12.0%

Only one endpoint is worse than -8.5 ps. ``u_leaf_handoff.credit_ok``, which
is timed from the node SRAM's ``rd_out`` through the leaf count to the
credit compare, had +0.02 ps in run rtt_tile-7. Without wires (STA on
``1_synth.odb``) its arrival is 769.1 ps in the committed synthesis, 760.7 ps
in run E's and 753.3 ps in run rtt_tile-7's and in run B's. So the early
memory mapping and ``-nofsm``, and keep with them, give that cone a
different structure, 16 ps slower, and placement adds the rest. Whether the route-stage repair
and the ECO close it is not known.

Not checked
-----------

No stage after placement was run on this synthesis, so timing after the
tree and routing, and the other sign-off checks (equiv, gatesim, structure,
size), are not known for it. The credit path above is open. Run D's ``rtl``
result was on the synthesized database. On the final netlist it still needs
the full run, with the scan flops held at ``scan_en = 0`` as before.
