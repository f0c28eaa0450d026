Run rtt_tile-1: first pass through the clock tree and global routing
====================================================================

This run took the RTL of commit 65c42c1 (the netlist of place-3) through the
flow of commit 6f7df22 on eight threads, to learn what the clock tree,
routing and sign-off stages need before the RTL was final. Synthesis,
floorplan and placement repeated place-3 exactly: 105,637 cells placed,
setup WNS -343.5 ps, TNS -205.0 ns, SLVT 10.3% (``flow/timing_summary.tcl``
on ``3_place.odb``).

Clock tree
----------

The first tree stage ran the hook's full setup repair on 2,802 failing
endpoints and was stopped after 30 minutes, having moved WNS from -320 to
-264 ps in 1,500 iterations. The stage was run again with setup repair held
off (``SETUP_SLACK_MARGIN = -400``), so that only hold was repaired::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 13764 hold buffers.
    worst slack max -398.99
    worst slack min -104.33

The tree itself was the cause of most of the hold buffers. The SRAM clock
pins had been hung straight on the nearest leaf net, 30 to 44 um away, with
two pins of a stack SRAM on one net::

    14  115.2  129.9   45.5  516.5 ^ clkbuf_leaf_79_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
               271.1  116.7  633.3 ^ u_traverse_ctrl.u_stack_ram_3.u_macro/wclk (fakeregfile_64x64)

That is 271 ps of slew and a stack SRAM clocked about 100 ps after the
registers that write it, on top of the macro's own 50 ps hold. The
registers' insertion delay ran from 475 to 661 ps (mean 543 ps), because
the tree builder balanced 190 clock gates, with their own subtrees, against
the ungated registers by adding seven delay buffers ahead of the register
tree. The registers next to the ports were clocked from 441 to 543 ps
(``checks/clock_latency.tcl``), far outside the 30 ps that the ports allow.

The path reports and the insertion figures of this section were read with
the platform's default clock wire estimate (51 ohm/um), which is heavier
than the M5 estimate of the tree stage, so they overstate insertion and slew.
The hold figures and buffer counts are the flow's own.

Fixes, in commit 68167f3: each SRAM gets its own BUFx12 at its clock pin, fed
from the net that feeds the nearest leaf buffer, and the port registers are
brought toward their median after the tree (late clock gates and small late
groups move up one buffer, early groups get a delay buffer). Replayed on this
run's tree, the SRAM clocks came within 50 ps of their registers with 27 to
48 ps of slew, and the port registers spread from 484 to 537 ps.

Global routing
--------------

Global routing had no overflow, with 799,208 um of wire and 19.9% of the
M2 to M7 resources used (M2 39.7%, M3 31.7%, M4 22.5%)::

    Total          5352653       1063444           19.87%             0 /  0 /  0

Detailed routing was stopped at 40% of its first pass (6,674 violations,
28 GB of memory) to free the machine for run rtt_tile-2 on the reworked RTL.
No DRC, LVS, parasitics or sign-off figures exist for this run.
