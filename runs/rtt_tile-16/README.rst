Files of run rtt_tile-16
========================

Generated files, from the final database of run rtt_tile-16 (``build/rtt_tile-eco`` of the
run; not released, ``rtt_tile-16.rst``):

``hold_MODE_CORNER.tsv``
    Every endpoint under the specification's 15 ps hold margin, with its
    slack, start point, cells between and cause. Written by ``make
    check-hold`` (``checks/hold_margin.tcl``) inside the run's ``make
    checks`` (``build/checks-signoff/``) and copied here unchanged.
``port_table_ss.rst``, ``port_table_ff.rst``
    The register file port table, written by ``make port-table``
    (``checks/port_table.tcl``) inside the run's ``make checks`` and copied
    here unchanged.
``signoff-summary.txt``
    The verdict lines of the sign-off command in the run's log.
