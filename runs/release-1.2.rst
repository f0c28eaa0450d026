Release 1.2: sign-off at the release commit
===========================================

Release 1.2 is commit cfbb92e. It differs from commit 923cf93, which run
rtt_tile-17 laid out (``rtt_tile-17.rst``), only in files that the layout is
not built from: the views of that run, its sign-off record
(``runs/signoff.csv``), the port table, the layout picture, the hold lists,
the reason of the ``check-hold`` row in ``signoff/pending`` and the
documents. The run below was made in the checkout of run rtt_tile-17, at
commit cfbb92e (``git status`` clean), on that run's build folder, while
``.ci/run`` of the same commit used four of the machine's 15 cores.

``make signoff HANDOFF_RUN=rtt_tile-17``
----------------------------------------

Every stage was kept by the content of its inputs::

    synth: inputs unchanged, keeping 1_synth.odb
    base-final: inputs unchanged, keeping build/rtt_tile/results/6_final.spef
    eco: inputs unchanged, keeping build/rtt_tile-eco/results/6_final.gds

The six sessions of the hand-off views ran again, then the whole ``signoff
run`` (``-j 12``) and ``make checks`` beside it.

The command ran from 00:08:58 to 01:23:29 UTC (4,471 s) and ended with exit
status 2, because ``make checks`` failed on ``check-hold``. Verdict
(excerpt in ``release-1.2/make-signoff-summary.txt``)::

    SIGNOFF PASS rtt_tile: 31 passed; not applicable: frozen, antenna, levels

``rebuilt`` passed 7 of 7 (the committed LEF, two Liberty files and four
constraint files of run rtt_tile-17 equal the ones written again),
``record`` 19 of 19 against ``runs/signoff.csv``, ``goals`` 3 of 3 and
``faults`` 5 of 5. ``make checks`` then gave::

    SCAN CHECK PASSED: 16 chains, longest 848 flops, on build/checks-signoff/scan/scan_netlist.v (388 s)
    RESET CHECK PASSED: both core apb on build/rtt_tile-eco/results/1_2_yosys.v in 47 s
    FLOORPLAN CHECK PASSED
    latency: core_clk at SS: 823 port registers, early -23.1 to +21.0 ps, late -22.4 to +23.2 ps from the reference
    latency: core_clk at FF: 823 port registers, early -16.6 to +8.1 ps, late -17.5 to +11.1 ps from the reference
    latency: PASS at SS
    latency: PASS at FF
    hold: FAIL SS func: 2 endpoints under the 15.0 ps margin, listed in build/checks-signoff/hold_func_SS.tsv
    hold: FAIL FF func: 98 endpoints under the 15.0 ps margin, listed in build/checks-signoff/hold_func_FF.tsv
    hold: FAIL SS shift: 2 endpoints under the 15.0 ps margin, listed in build/checks-signoff/hold_shift_SS.tsv
    hold: FAIL FF shift: 98 endpoints under the 15.0 ps margin, listed in build/checks-signoff/hold_shift_FF.tsv
    checks: check-hold FAILED

The hold lists and the register file port tables equal the ones of run
rtt_tile-17 (``rtt_tile-17/``), byte for byte (``cmp``).

Release 1.2 is therefore signed off by the sign-off command, with every
project check passing but ``check-hold``: the specification's 15 ps hold
margin is not met, and ``signoff/pending`` lists it.

``.ci/run``
-----------

``.ci/run`` in a new clone of cfbb92e with an empty ``HOME``, held to 4 of
the machine's 15 cores with ``taskset`` beside the run above, from 00:09:01
UTC: exit status 0 after 2,325 s. Its log shows the model self-test (62 of
62), the five unit benches, the ``--only`` sign-off run with design, bench,
coverage and mutants passing, and the flow half's placement gate,
``--early`` (placement, exceptions, sdc, constrained) and the floorplan check
passing.
