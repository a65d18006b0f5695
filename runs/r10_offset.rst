Release 1.0 under the corrected cfg_clk offsets
===============================================

Run ``r10-offset``: ``signoff run signoff/barite_srch.toml -j 8 --out
build/signoff/r10_offset`` on the final database of run ``release-1.0``,
after the late cfg_clk offsets at TT and FF were raised from 65 and 45 ps to
75 and 65 ps (the SS value stays 90 ps). The FF value lay below the FF
difference of the block's insertions (48.2 ps), so a modem that lands core
and cfg sinks together at FF was outside the timed range. The derivation is
in the integration notes (cfg_clk offset). The database is release 1.0's,
unchanged.

.. code-block:: text

   PASS  slack        66 of 66 items passed, 370 s
   PASS  clocks       27 of 27 items passed, 1995 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS barite_srch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - r10-offset
   * - setup, func SS
     - +8.9 ps
     - +8.9 ps
   * - hold, worst (FF, u_snap scan hop)
     - +5.3 ps
     - +5.3 ps
   * - hold, func TT
     - +11.7 ps
     - +11.7 ps
   * - core-to-cfg skew at the late offset, FF (``make clock-report``)
     - 30.4 ps at 45 ps
     - 27.7 ps at 65 ps (on the ECO's database, run ``eco1``)

The worst hold path of every corner lies outside the cfg/core pairs, so
the wider range moves no worst figure. The core-to-cfg hold paths lose 20 ps
at FF and 10 ps at TT, which the integration notes derive from the
release-1.0 sessions (+8.9 ps and +18.4 ps left on the worst such path);
this run did not report them separately.
