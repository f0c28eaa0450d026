Files of run rtt_tile-13
========================

Run rtt_tile-13 (``rtt_tile-13.rst``) laid out release 1.1's swaps plus
1,406 routed hold buffers; sign-off failed the layout on ``drc`` and
``routing``, so it is not released. Generated files, from that run's build
folder unless said otherwise:

``hold_MODE_CORNER.tsv``
    Every endpoint under the specification's 15 ps hold margin, written by
    ``make check-hold`` (``checks/hold_margin.tcl``) inside the run's ``make
    checks`` and copied unchanged.
``port_table_ss.rst``, ``port_table_ff.rst``
    The register file port table, written by ``make port-table`` inside the
    run's ``make checks`` and copied unchanged.
``signoff-summary.txt``
    The check lines of the run's sign-off log (``signoff run``).
``signoff-figures.csv``
    The figures that ``signoff run --record`` of the run wrote as
    ``runs/signoff.csv``; that file keeps release 1.1's figures.
``drc_markers.txt`` and ``drc_marker_nets.py``
    The markers of the four DRC rules that release 1.1 did not break
    (taken by ``grep`` from sign-off's ``drc/violations.txt``), and the
    script that names the nets at each.
``trial_d_ff_compare.tsv`` and ``trial_d_compare.tcl``
    The 34 endpoints of trial D read at FF in ``func`` on release 1.1's
    final database and on trial D's, one corner a session
    (``checks/sta_setup.tcl``); the script takes CHECK_DB, CHECK_SPEF,
    CMP_ENDS and CMP_OUT.
``layout.png``
    The run's final database drawn by ``make picture``.
