Release 1.0: sign-off at the release commit
===========================================

Release 1.0 is commit 1c4e742. It differs from commit 16d1926, which run
rtt_tile-10 laid out (``rtt_tile-10.rst``), only in files that the layout is
not built from: the views of that run, its sign-off record
(``runs/signoff.csv``), the empty pending list, the port tables and the
layout picture. Two runs were made on it, side by side, in the clone of
run rtt_tile-10, moved from commit 16d1926 to 1c4e742 by ``git pull``
(``git status`` clean), on that run's build folder.

``make signoff HANDOFF_RUN=rtt_tile-10``
----------------------------------------

Every flow stage and the ECO were kept by the content of their inputs::

    cts: inputs unchanged, keeping 4_cts.odb
    route: inputs unchanged, keeping 5_route.odb
    final: inputs unchanged, keeping 6_final.gds
    eco: inputs unchanged, keeping build/rtt_tile-eco/results/6_final.gds

The six sessions of the hand-off views ran again (about eight minutes), then
the whole ``signoff run`` (``-j 8``) and ``make checks``. The sign-off
step took about 60 minutes beside the second run. Verdict::

    SIGNOFF PASS rtt_tile: 31 passed; not applicable: frozen, antenna, levels

``rebuilt`` passed 5 of 5 (the committed views of rtt_tile-10 equal the
ones written again), ``record`` 18 of 18 against ``runs/signoff.csv``,
``goals`` 3 of 3 and ``faults`` 5 of 5. Every figure of the report equals
run rtt_tile-10's but the bench's RTL simulation time. The excerpt is
``release-1.0/make-signoff-summary.txt``. ``make checks`` then passed
every check, with the same lines as in run rtt_tile-10 (paths are shown
from the top of the checkout)::

    SCAN CHECK PASSED: 16 chains, longest 845 flops, on build/checks/scan/scan_netlist.v (319 s)
    RESET CHECK PASSED: both core apb on build/rtt_tile-eco/results/1_2_yosys.v in 32 s
    FLOORPLAN CHECK PASSED
    latency: core_clk: every port register within 30 ps of the mean late arrival 464.7 ps (worst 23.9 ps)
    latency: apb_clk: every port register within 30 ps of the mean late arrival 80.1 ps (worst 2.6 ps)

and the register file port table within its bounds (the same figures as
``rtt_tile-10/port_table_ss.rst`` and ``_ff.rst``).

``signoff run signoff/rtt_tile.toml --release``
-----------------------------------------------

Started once the views had been written, with seven jobs (``-j 7 -D
flow_work=build/rtt_tile-eco --release --out`` a folder of its own), beside
the sign-off step of ``make signoff``. It took about 60 minutes. Verdict::

    SIGNOFF PASS rtt_tile: 31 passed; not applicable: frozen, antenna, levels

Its report (excerpt ``release-1.0/release-summary.txt``) has the same
figures as the other run's, again but the RTL simulation time.

What the release does not meet
------------------------------

Sign-off does not judge the specification's 15 ps hold margin after the
ECO. It is not met: 892 endpoints in ``func`` and 17 in ``shift`` lie under
it at FF, and with the flow's extraction two input paths read hold below 0
(``rtt_tile-10.rst``, section Hold margin). These are written in the README,
the release notes and the integration notes.
