Files of run rtt_tile-12
========================

Generated files, from the final database of run rtt_tile-12 (release 1.1's
layout, ``build/rtt_tile-eco`` of the run):

``hold_MODE_CORNER.tsv``
    Every endpoint under the specification's 15 ps hold margin, with its
    slack, start point, cells between and cause. Written by ``make
    check-hold`` (``checks/hold_margin.tcl``) inside the run's ``make
    checks`` (``build/checks-signoff/``) and copied here unchanged.
``hold_worst100.rst``
    The worst 100 endpoints at FF in ``func`` as three readings give them,
    written by ``readings.sh`` in this folder.
``port_table_ss.rst``, ``port_table_ff.rst``
    The register file port table, written by ``make port-table-record
    RUN=rtt_tile-12 FLOW_WORK=build/rtt_tile-eco``.

``readings.sh`` is the script that made the hold readings of the run record.
