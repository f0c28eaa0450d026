Control paths in synthesis
==========================

Run place-1 left four control paths outside the box-test arithmetic failing
at SS after placement: the unregistered sort into the stack SRAM read enable
(-163 ps), the leaf result tmax into the register file's tmax clock-gate
enables (-139 ps), node data macro 1 into the leaf-credit count (-123 ps) and
the ``leaf_res_slot`` pins into the error event (-37 ps). These runs time the
synthesized netlist of each step, so that a fix can be judged in minutes
rather than after a whole placement.

Each run is ``make synth`` (the synth stage of ``flow/flow.mk``, ORFS Yosys
with ``flow/config.mk``) on the RTL of one commit, then OpenSTA on
``1_2_yosys.v`` with the SS NLDM libraries of the LVT, RVT and SLVT cells,
the four macro views and ``flow/rtt_tile.sdc`` in the ``func`` mode. Clocks
are ideal and nets have no wire load, so placement will take roughly 100 to
200 ps more from every path. Figures that involve a macro pin rest on the
typical-only macro views and are estimates.

Cause and fix
-------------

The sort result reached the stack read port because the drop level of an
overflowing push was read in C14, at an address that depended on the number
of pushes. Traversal control now reads, before the push count is known, every
entry that a push could overwrite: the four entries above the top in C14 and
the fifth in C1, beside the top entry. The sort is registered at the end of
C14 and the next node is chosen in C15 from flip-flops. The writeback still
reaches the scheduler at the end of C17, so the hit latency stays at 18
cycles.

The tmax clock-gate enables sat behind a 31-bit compare of the returned
tmax. The compare now ends at a register one cycle before the write, and the
two tmax reads return the waiting value, so the interface timing holds. The
``leaf_res`` pins go straight into registers. The C5 leaf count selects a
registered credit flag through a 3-bit compare, and the count register takes
the count one cycle later. Yosys and ABC map compares, increments and small
sums as ripple chains whenever the full period seems to allow it, so the
last step cut the number of terms and levels rather than relying on the
mapper.

.. list-table:: Slack at SS, ps (ideal clocks, no placement)
   :header-rows: 1

   * - Path
     - ctrl-synth-0 (65c42c1)
     - ctrl-synth-1 (72cc82b)
     - ctrl-synth-2 (581920f)
     - ctrl-synth-4 (9f00416)
   * - sort to stack ``ren_in``
     - -111.1
     - -29.3
     - +406.8
     - +406.3
   * - sort to the C15 registers
     - -117.2 (``lq_push_node``)
     - -80.4
     - +113.7
     - +335.1
   * - result tmax to tmax clock-gate enable
     - -84.6
     - +219.0
     - +203.1
     - +165.6
   * - result tmax compare to ``waiting_q``
     - (none)
     - +85.3
     - +67.9
     - +207.7
   * - node data macro 1 to the credit flag or count
     - -214.4
     - +52.2
     - +129.2
     - +174.1
   * - ``leaf_res`` pins to first register
     - +121.3 (``lr_valid``)
     - +394.2
     - +394.2
     - +394.2
   * - WNS, whole tile (the box-test lanes)
     - -217.9
     - -198.3
     - -190.1
     - -221.5
   * - cells after synthesis
     - 91,083
     - 91,126
     - 91,959
     - 92,654

Every commit also passed ``signoff run signoff/rtt_tile.toml --only
lock,design,bench``: all ten bench runs, with ``FIGURE
hit_visit_interval_cycles 18`` each time and ``FIGURE
peak_visits_per_kcycle`` 499 on 72cc82b and 500 on 581920f and 9f00416.

Commits 72cc82b and 581920f left the credit logic alike, yet the credit flag
moved from +52 to +129 ps between their runs, and the unchanged sort-to-stack
path of ctrl-synth-1 differs from ctrl-synth-0 by 82 ps. The mapper's choices
shift by this much from run to run, so margins under about 100 ps here are
not settled.

Run ctrl-synth-3, on a working copy between 581920f and 9f00416, tried
selecting among seven precomputed credit flags by the leaf count. The flag's
own sum of seven registered terms then became the longest path (-8.5 ps), and
the idea was dropped for the earlier sum of four of those terms.

Open items
----------

* The 32-bit event counters in ``u_core_regs`` are mapped as ripple chains
  and miss by up to 71.5 ps (STACK_DROPS in ctrl-synth-4, -57.5 ps on the
  same counter in ctrl-synth-0). The scheduler's ``slots_in_use`` count is
  the next control path, at +69.8 ps.
* No placement was run on these commits, so the post-placement figures of
  these paths are not known.
* ``signoff run signoff/rtt_tile.toml --only lock,design,bench,mutants`` on
  4959663 caught 24 of 30 mutants over all modules, against the bar of 26
  (25 of 30 in the last recorded draw), and passed the control-logic draw.
  No survivor lies in the logic changed here. The survivors are in the
  miss table, the line state, the fill path and the lanes' rounding, and
  one inverts the clock of a leaf-queue entry's clock gate, a kind that
  survived before these changes too.
