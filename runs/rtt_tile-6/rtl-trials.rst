The rtl comparison on synthesized databases
===========================================

Two runs of ``signoff run signoff/rtt_tile.toml --only rtl`` (session of
2026-12-24), each on a work folder whose ``results/6_final.odb`` was a
synthesized database (no scan, no layout), to see whether Yosys's FSM
recoding causes the ``rtl`` miss of runs rtt_tile-5 and rtt_tile-6:

- A: the flow's own synthesis (``1_synth.odb`` of run rtt_tile-7, the same
  netlist as run rtt_tile-6's), ``SYNTH_ARGS = -noabc``;
- B: the same RTL and flow settings with ``SYNTH_ARGS = -noabc -nofsm``,
  synthesized in a scratch folder. Its netlist holds
  ``u_ray_retire.free_slot[0]`` to ``[3]``, as the RTL does, where A holds
  sixteen one-hot flip-flops of that name.

.. list-table::
   :header-rows: 1

   * - Run
     - Registers not proved
     - Macro inputs not proved
     - points.txt
     - First named
   * - A
     - 7,137 of 12,629
     - 30 of 1,471
     - 7,112 unmatched, 25 differing, 4 undecided
     - ``u_ray_retire.free_slot[0]``
   * - B
     - 7,122 of 12,635
     - 30 of 1,471
     - 6,933 unmatched, 189 differing, 4 undecided
     - ``u_leaf_handoff.g_entry[17].node_q[0]``

Without the recoding the count barely moves, so the FSM pass is not the main
cause. In B's netlist, 11,418 of the 12,680 flip-flops are clocked through
one of the RTL's clock gates (an ICG output net); of the 7,126 registers that
B's points.txt lists, 7,027 are such flip-flops, 86 are not, and 13 names
were not found in the netlist (counted by a short Python pass over the
netlist and points.txt, not committed). So the registers behind clock gates
are the ones left unproved, most of all; why is not diagnosed further.
