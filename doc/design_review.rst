Caura-RTT design review
=======================

The plan was reviewed twice, each time by readers who had no part in it and
were given only the requirements and the plan. They worked concrete cases
through it and reported only faults they could show.

The first review read the architecture. Each reader took one kind of fault
across the whole design: ordinary operation (O1 to O6), limits, errors and
mode changes (L1 to L7), and budgets (B1 to B3). The second review read the
plan and the requirements, ran nothing, and found cases S1 to S4. Case S5 was found while the
specification was written, by recomputing the leaf-queue budget. The SRAM
clock gates, added after the RTL freeze, were reviewed the same way by a
reader who had no part in them and read the requirements, the
specification and the SRAM wrappers (R1 to R4). Every fix below is in the
specification or the interface document, and every case is covered by a
testbench run, the Murphi models (``make model``) or a flow run.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 28 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - The pass read the ray SRAM in C1, which is always odd, and intake
       writes and retire reads were also put on odd cycles. At peak every odd
       cycle carried a pass read, so intake and retire starved while nine or
       more rays were ready, or each of them cost two selections (476 visits
       per 1,000 cycles at 40 visits a ray).
     - serious
     - The ray SRAM is read in C2 beside the tag SRAM and captured in C3.
       Odd cycles carry the intake write, else the retire read.
     - ``test=peak`` with rays retiring and arriving in the window, and the
       single-port assertion in the macro models
   * - O2
     - A fill's valid write and a miss's victim clear both rewrote the whole
       tag word with a stale copy of the other way. A filled line lost its
       valid bit, or a stale line came back valid over a new fill and a pass
       read bytes of two nodes.
     - serious
     - Valid, pending and pinned bits are flip-flops. Only a miss writes the
       tag SRAM, in C3, with the other way's tag from the pass's own C2 read.
     - ``test=cache_collide``, three nodes of one set with a miss and a fill
       in the same odd cycle
   * - O3
     - A pass whose C3 fell in the cycle that a fill completed either joined
       the closing entry and was never woken, or opened a second miss and
       evicted the line just filled.
     - serious
     - C3 compares against the completing fill and counts a match as a hit.
     - ``test=cache_collide``, ``make model``
   * - O4
     - Both ways of a set were valid and pinned with no fill pending, and a
       ray that missed in that set waited for a fill that never came.
     - serious, deadlock
     - A ray parked on a set wakes when a fill completes or a pin is
       released in that set.
     - ``test=cache_collide`` with two pinned ways and a third node, deadlock
       property of ``make model``
   * - O5
     - A ray with a negative direction component, at a halfway value such as
       1 + 2^-8, gave different BF16 planes when lower and upper were read
       as the box's low and high planes than when read as entry and exit.
     - serious
     - Lower and upper are the entry and exit distances after ordering by
       the direction's sign, conservative for either sign. Every rounded
       operation is listed with its mode, and the model follows them.
     - ``test=box_edges``
   * - O6
     - A pin released at selection let an older pass evict the line before
       the waiter's C3, which cost a second L1 round trip.
     - minor
     - The pin is released when each waiter has hit the line in C3.
     - ``test=cache_collide``
   * - L1
     - The ray SRAM collision of O1, reached from intake and retire under
       load.
     - serious
     - As O1.
     - ``test=peak``
   * - L2
     - The lost wake-ups of O3 and O4, reached from a set that stayed full
       at the end of a workload.
     - serious
     - As O3 and O4, and every run ends with a drain check.
     - ``test=cache_collide``, ``make model``, drain check in every run
   * - L3
     - An axis-aligned ray has an infinite inverse direction, which gave
       minus infinity on both planes (or NaN with a true multiply) and
       missed a child that the ray passes through. An exponent add that
       overflowed wrapped into the sign bit.
     - serious
     - Infinite axes are flagged in C6 and their slabs are set from the sign
       of the plane offset. The exponent add saturates.
     - ``test=box_edges`` with axis-aligned rays, planes at the origin and
       scales at both exponent limits
   * - L4
     - With ``leaf_out_ready`` low, passes kept reaching C15 every two
       cycles, so leaves were lost or a ray never retired.
     - serious
     - A slot is selected only while the leaf queue has six free entries
       beyond the credits held by passes in flight. Unused credits are
       given back as in S5.
     - ``test=backpressure`` on leaf-dense nodes, with the drain check
   * - L5
     - The first lookup after reset read an unwritten tag word, which gave
       an unknown ``node_req_valid`` and, in silicon, stale nodes after a
       core reset.
     - serious
     - The valid bits are reset flip-flops, as in O2.
     - Four-state simulation after each reset, ``test=reset`` with a new
       scene at the same addresses after a core reset
   * - L6
     - A core reset cleared the snapshot register while the APB side sampled
       it, and an APB access during a core reset waited for the whole
       reset.
     - minor
     - The crossing data registers have no reset. A synchronized
       core-in-reset flag ends core-domain accesses with ``apb_pslverr``.
     - ``test=reset`` with a core reset in each cycle of a counter read,
       ``test=apb``
   * - L7
     - A ray that restarted after a root change followed its old trail
       through another BVH.
     - minor
     - A new root takes effect only when no slot is in use, and intake
       waits for that.
     - ``test=apb`` with a root write in mid-traffic and a restarting ray
   * - B1
     - A 331 ps clock insertion from the west pin was counted against the
       470 ps east output budget (-33 ps). The same case showed that an ICGx1
       driving a 32-flop register-file field gives a 314 ps slew against the
       60 ps limit on clock pins.
     - reported serious, holds for the clock gates only
     - None for the budget, because port budgets count from the clock
       arrival at a reference register near the mean arrival of the port
       registers. Clock gates are sized to their load or followed by tree
       buffers, every port register arrives within 30 ps of the reference
       register, early against early and late against late, and the
       insertion target is about 300 ps at SS.
     - Run rtt_tile-17, the layout of release 1.2: the mean insertion is
       436.5 ps at SS, not 300, because of 190 clock-gate subtrees (first
       seen in runs rtt_tile-1 and rtt_tile-2, ``runs/``). The window, by
       ``make check-latency`` on the same run: met at SS, the 823 ``core_clk`` port
       registers early -23.1 to +21.0 ps and late -22.4 to +23.2 ps from
       ``u_box_lanes.tmax_cull[6]``, and met at FF, early -16.6 to +8.1 ps
       and late -17.5 to +11.1 ps from ``u_ray_intake.ray_q[275]``; the 74
       ``apb_clk`` port registers lie within 2.4 ps at both corners.
   * - B2
     - The macros have one typical view with a 50 ps hold on every input,
       so the registers beside them miss hold by 3 to 21 ps at FF and about
       1,450 inputs need a hold buffer.
     - minor
     - Room for the buffers in the macro channels, the buffers counted when
       ``RAYS`` is chosen, and SRAM timing figures marked as estimates.
     - Runs rtt_tile-1 and rtt_tile-2. With the SRAM clock pins hung on
       leaf nets the stack SRAMs were clocked 100 ps late and hold repair
       needed 13,764 buffers. With a clock buffer at each SRAM, the only
       hold misses at FF after global routing are two scan inputs in the
       lanes (-3.9 ps), none at the macros (estimates, typical-only macro
       views, parasitics not yet extracted).
   * - B3
     - Without a write mask, clearing a victim and writing a filled tag took
       three tag SRAM accesses per miss, which capped fills at one node per
       six cycles, and the clear could undo a fill.
     - minor
     - As O2, one tag write per miss.
     - ``test=cache_collide``, ``test=workload`` on a cold cache
   * - S1
     - The tile chose a slot from its own free list, and the leaf records
       name a ray only by that slot. The intersection unit gets a ray's
       origin and direction from dispatch, which could not tell which ray a
       slot held. The 8-bit flags field of the record had no defined
       meaning either.
     - serious
     - Dispatch chooses the slot and sends it in bits [255:248] in place of
       the flags. A ray with a slot of ``RAYS`` or above, or not free, is
       accepted, discarded and counted. ``RAYS`` is readable in ID.
     - ``test=leaf_rules`` with bad slots, ``test=workload``
   * - S2
     - A root change took effect on an empty tile but left the cache
       holding the old BVH. A new scene loaded at the same node addresses,
       with the same root written again, hit the stale lines.
     - serious
     - Every valid, pending and pinned bit is cleared when a new root takes
       effect, also when the value written is unchanged.
     - ``test=apb`` with the same root written over a new scene
   * - S3
     - On a finite axis, a large offset times a large inverse direction
       overflowed to infinity (or the scaled direction saturated to
       infinity). Both planes then came out infinite or NaN and a child
       that the ray passes through was rejected.
     - serious
     - The axis is wide, with a slab from minus to plus infinity, when the
       offset is infinite, the scale exponent is 255, or the product or the
       scaled direction of a finite axis is infinite.
     - ``test=box_edges``
   * - S4
     - A leaf result with hit 0 carried whatever the intersection unit left
       in its tmax field. The minimum rule applied it anyway and culled the
       rest of the ray's traversal.
     - serious
     - A result with hit 0 never changes tmax. ``leaf_res_tmax`` is read
       only when hit is 1.
     - ``test=leaf_rules``
   * - S5
     - A 32-entry leaf queue with each pass holding its six reserved entries
       from C0 to C15 lets only five passes overlap, which limits the rate
       to five passes in 16 cycles, about 312 visits per 1,000 cycles
       against the goal of 499.
     - serious
     - Credits are given back early: all six at C5 for a pass parked by a
       miss, six minus the leaf-type children at C6, and the leaf-type
       children that were not pushed at C15. The queue keeps 32 entries.
     - ``test=peak``
   * - R1
     - A pass misses in C3. The tag SRAM's gate is enabled in odd cycles by
       ``allocate``, which is computed in C3 from the tag macro's own read
       data. That data is launched at the macro's clock pin, below the gate
       and its buffer, and ``allocate`` must meet the gate's enable setup
       (70.5 ps at SS) at the gate's clock pin. The path loses about 95 to
       150 ps against the old endpoint at ``ce_in``, and the plan did not
       budget it.
     - minor, not shown to fail
     - None yet: the path is timed like any other. It was the worst setup
       endpoint after global routing in run rtt_tile-8 (+0.05 ps,
       ``u_node_cache.u_tag_ram.u_macro_gate.g_x1.u_icg/ENA``). If it fails,
       the odd-cycle enable becomes the registered ``c3_valid``, which costs
       one tag clock edge for every pass in C3.
     - Sign-off setup at SS, run rtt_tile-8, and ``test=cache_collide``
   * - R2
     - The plan gave about 175 ps of slew for an ICGx1 into a macro's 25 fF
       clock pin. The TT view gives 220 ps rising.
     - minor
     - The rising figure is given. The BUFx12 below each gate stays. From
       run rtt_tile-9 the tree stage also sizes each gate (ICGx1 to ICGx5)
       to the wire between it and that BUFx12, which the gate drives from
       beside its feed buffer (specification, Clock gating and the clock
       tree).
     - The tree stage's log of run rtt_tile-9 (one line for each gate)
   * - R3
     - The plan said that the macro models assert that no single-port macro
       sees two accesses in one cycle. The models hold no such assertion,
       and the checks sit in the RTL.
     - minor
     - The plan says where the checks are. No check compares a gate's enable
       with the macro's enable pin, because both are the same net by
       construction in each wrapper.
     - The bench runs
   * - R4
     - The clock section justified the gates by the views' clock-pin
       energy, while the power grid section gave only the specification's
       macro powers (12.8 mW) for IR. On that basis the gates change nothing
       for IR.
     - minor
     - The power grid section states that sign-off counts the views'
       internal power at the workload's activity and adds the macro powers,
       and gives the gates' duty on the workload.
     - Sign-off ``ir``, runs rtt_tile-8 and rtt_tile-10 (1.01% and 0.99%)
