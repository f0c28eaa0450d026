Files of run rtt_tile-14
========================

Experiment scripts of the session of run rtt_tile-14 (``../rtt_tile-14.rst``).
The run itself ended before its final stage and wrote no layout, views or
sign-off report, so nothing of it is excerpted here.

- ``check_drc_box.tcl``: ``drt::check_drc`` over one box of a database.
- ``marker_compare.py``: a ``drt::check_drc`` report against sign-off's
  ``routing/violations.txt`` of the same layout.
- ``full_route.tcl``: experiment F, the changed nets routed in detail in the
  whole database.
