Static drop of run rtt_tile-6 with the macros' power counted two ways
=====================================================================

A design experiment, not a sign-off check. Sign-off's power check gives each
SRAM macro the internal power of its Liberty view at the workload's activity
and then adds the configured macro power (``[power] macro_mw``, the
specification's 2.0, 1.6, 0.8 and 0.6 mW). The kit's macro views charge
1.345 pJ on each edge of every clock pin, whatever the macro's size: about
2.9 mW for each single-clock SRAM and 5.7 mW for each stack register file
(two clock pins) at 1.067 GHz. The ten macros then draw 54.5 mW of the
tile's 82.2 mW, where the specification's macro power adds up to 12.8 mW.

``ir_macro_power.tcl`` (run with ``openroad -no_init -exit``; its header
names the environment variables) reads the final database of run
rtt_tile-6 (``build/rtt_tile-eco/results/6_final.odb``) and sign-off's
``power/instances.tsv`` of the same run, sets the layer resistances that
sign-off printed in its IR log and the feed points of
``signoff/rtt_tile.toml``, and runs ``analyze_power_grid`` on one net. With
``MACRO_MODE=signoff`` each macro draws what sign-off counts; with
``MACRO_MODE=spec`` it draws the specification's macro power alone. With
``MACRO_MODE=gated`` it draws what sign-off counts, except that the Liberty
internal power (the clock pins') is scaled by the share of clock edges that a
clock gate on the macro's enables would pass: ``macro_duty.py`` derives that
share from sign-off's activity file (``activity/activity.tcl``), the time
that ``ce_in`` is high for an SRAM (35 to 41%), and the mean of ``ren_in``
and ``wen_in`` for a register file (25 to 28%). The script stops with an
error on an unset variable, an empty power file, an instance of the power
file missing from the database or a macro without a duty (tried once with
``IR_TSV=/dev/null`` and once with ``IR_DUTY=/dev/null``);
``macro_duty.py`` stops on a file without macro enables (tried on
``/dev/null``).

Results (session of 2026-12-24, on run rtt_tile-6's results):

.. list-table::
   :header-rows: 1

   * - Macro power
     - Macros in all
     - VSS worst drop
     - VDD worst drop
   * - as sign-off counts it
     - 54.5 mW
     - 62.1 mV, 8.88% (sign-off read 8.88%)
     - 44.9 mV, 6.41% (sign-off read 6.41%)
   * - the specification's figures alone
     - 12.8 mW
     - 17.4 mV, 2.48%
     - 17.9 mV, 2.56%
   * - as sign-off counts it, with each macro clock gated by its enables
     - 26.6 mW
     - 27.2 mV, 3.89%
     - 19.8 mV, 2.83%

The grid as built meets the 3% limit when the macros draw the power that
the specification gives for IR analysis; the miss that sign-off reports
comes from the macro views' clock-pin power, counted on top of those
figures. Which of the two the specification means is open (see the IR row
of ``signoff/pending``). Gating each macro's clock with its enables, an RTL
change that these figures would give the reason for, would take the drop
from 8.9% to about 3.9% as sign-off counts it; whether the grid changes of
``runs/rtt_tile-5/ir-trials`` would then reach 3% is not tried. Neither is
built yet.
