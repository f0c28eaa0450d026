Release 1.1: sign-off at the release commit
===========================================

Release 1.1 is commit 58d6b28. It differs from commit 1e53073, which run
rtt_tile-12 laid out (``rtt_tile-12.rst``), only in files that the layout is
not built from: the views of that run, its sign-off record
(``runs/signoff.csv``), the port tables, the layout picture, the hold lists
and the documents. The run below was made in the checkout of run
rtt_tile-12, at commit 58d6b28 (``git status`` clean), on that run's build
folder, held to 10 of the machine's 15 cores with ``taskset``, while
``.ci/run`` of the same commit used the other five.

``make signoff HANDOFF_RUN=rtt_tile-12``
----------------------------------------

Every stage was kept by the content of its inputs::

    synth: inputs unchanged, keeping 1_synth.odb
    base-final: inputs unchanged, keeping build/rtt_tile/results/6_final.spef
    eco: inputs unchanged, keeping build/rtt_tile-eco/results/6_final.gds

The six sessions of the hand-off views ran again, then the whole ``signoff
run`` (``-j 12``) and ``make checks`` beside it.

The command ran from 14:05:32 to 15:12:06 UTC (3,994 s) and ended with exit
status 2, because ``make checks`` failed on ``check-hold``. The sign-off
step took 61 minutes. Verdict (excerpt in
``release-1.1/make-signoff-summary.txt``)::

    SIGNOFF PASS rtt_tile: 31 passed; not applicable: frozen, antenna, levels

``rebuilt`` passed 5 of 5 (the committed views of rtt_tile-12 equal the
ones written again), ``record`` 18 of 18 against ``runs/signoff.csv``,
``goals`` 3 of 3 and ``faults`` 5 of 5. ``make checks`` then gave::

    SCAN CHECK PASSED: 16 chains, longest 845 flops, on build/checks-signoff/scan/scan_netlist.v (519 s)
    RESET CHECK PASSED: both core apb on build/rtt_tile-eco/results/1_2_yosys.v in 71 s
    FLOORPLAN CHECK PASSED
    latency: core_clk: every port register within 30 ps of the mean late arrival 464.7 ps (worst 23.9 ps)
    latency: apb_clk: every port register within 30 ps of the mean late arrival 80.1 ps (worst 2.6 ps)
    hold: FAIL SS func: 1 endpoints under the 15.0 ps margin, listed in build/checks-signoff/hold_func_SS.tsv
    hold: FAIL FF func: 594 endpoints under the 15.0 ps margin, listed in build/checks-signoff/hold_func_FF.tsv
    hold: FAIL SS shift: 1 endpoints under the 15.0 ps margin, listed in build/checks-signoff/hold_shift_SS.tsv
    hold: FAIL FF shift: 594 endpoints under the 15.0 ps margin, listed in build/checks-signoff/hold_shift_FF.tsv
    checks: check-hold FAILED

The port table passed with every port positive, as in run rtt_tile-12. The
hold lists equal the ones of run rtt_tile-12 (``rtt_tile-12/``), endpoint
for endpoint and slack for slack.

Release 1.1 is therefore signed off by the sign-off command, with every
project check passing but ``check-hold``: the specification's 15 ps hold
margin is not met, as its open items say.

About 20 minutes into the run, the next commit's edits to the README and
the release notes were made in this checkout and put aside again with ``git
stash`` within two minutes, before the sign-off step's later groups and its
fault runs, which copy the project, began; the checks that ran meanwhile
read no document.

``.ci/run``
-----------

``.ci/run`` in a new clone of 58d6b28 with an empty ``HOME``, held to 5 of
the machine's 15 cores with ``taskset`` (so ``nproc`` gave 5 and the
mutant run 4 jobs) beside the run above, from 14:05:32 UTC: exit status 0
after 1,732 s. Its log shows every part passing: the model self-test (62 of
62), the five unit benches, the ``--only`` sign-off run with design, bench,
coverage and mutants, synthesis (603 s), floorplan, global placement, the
placement gate, ``--early`` and the floorplan check.
