First full rebuild from a clean checkout
=======================================

``make signoff RECORD=1`` ran on a fresh clone of commit e5b911c, with an
empty HOME and an empty build folder, from synthesis to GDS, the hand-off
views, the whole sign-off run in func, shift and capture at SS, TT and FF,
and the own checks. It is the run that the README's table names
``rebuild1``. Threads: 8 up to placement, 10 from the clock tree on.

The changes ahead of it answer the first whole sign-off run
(signoff_full1.rst):

* a BUFx8 between each clock pin and its controller, after the tree cells
  on the controller nets are removed (clocks ``tree``, ``port_buffers``);
* registers more than 45 um from their leaf buffer move to the nearest leaf
  of the same gated clock (``flow/clock_leaves.tcl``), for the clock slew of
  the leaf that reached 95 um;
* insertion padded to the specification plus the shortfall that routing
  showed on route2 (38.9, 37.4 and 7.5 ps), a pad going in only where it
  brings the mean nearer;
* a BUFx2 at each of the 32 scan pins;
* repair again at global route, with the global route's parasitics, and a
  slew margin of 15% (hold and slew misses after routing);
* the clock tree stage now depends on placement: the first try of this run
  stopped at once, as ``cts`` copied a placed database that nothing had
  built.

Clock tree and repair
---------------------

.. code-block:: text

   clock_leaves: 60 registers moved, 12 sinks left beyond 45 um; furthest sink 94.4 um from its leaf buffer before, 80.9 um after
   post_cts_repair: core_clk drives core_clk_port_buf, which drives 11 pins
   post_cts_repair: core_clk mean insertion 447.1 ps over 15337 registers, 447.1 ps after 0 pad buffers (target 459)
   post_cts_repair: cap_clk mean insertion 360.4 ps over 1640 registers, 460.6 ps after 4 pad buffers (target 457)
   post_cts_repair: cfg_clk mean insertion 185.6 ps over 334 registers, 356.2 ps after 7 pad buffers (target 357)
   [INFO RSZ-0046] Found 2713 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6736 hold buffers.
   worst slack max 81.96
   worst slack min 10.00

Of the 12 sinks left beyond 45 um, the furthest (80.9 um) are bank clock
pins, measured here to the middle of the bank.

A trial of the same scripts in the working tree, with the first padding
rule (a pad while the mean was more than 10 ps short), put one pad on
core_clk: 478.5 ps, which the route2 shortfall would bring to 439.6 ps
routed, at the edge of the 5% tolerance. With no pad, 447.1 ps should route
to about 408 ps. The rule now takes the pad's measured 31 ps step.

Global route and repair
-----------------------

.. code-block:: text

   Total          5635112       1211269           21.50%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 879594 um
   [INFO RSZ-0038] Inserted 252 buffers in 135 nets.
   [INFO RSZ-0046] Found 485 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 511 hold buffers.
   worst slack max 40.85
   worst slack min 9.61

No overflow. Repair at global route took 3 minutes for slew and 6 for hold
and setup; it found no setup miss.

Detailed route
--------------

The router's passes, in violations (10 threads, 81 minutes of detailed
routing, 35.1 GB at the peak; the whole route stage with global routing and
its repair took 106 minutes, part of it beside a CI run):

.. code-block:: text

   25198 2259 1142 34 19 19 7 7 7 7 7 7 6 6 6 6 3 3 2 0
   [INFO DRT-0267] cpu time = 12:39:42, elapsed time = 01:21:28, memory = 32151.73 (MB), peak = 35141.59 (MB)

The views step then stopped on its first corner: its recipe copied a
Liberty file by a name that the flow does not write. That recipe was fixed
(commit 102efeb), the clone was brought up to that commit, and ``make
signoff RECORD=1`` was run again in it. Every stage from synthesis to GDS
read ``inputs unchanged`` from its stamp (the hash of its inputs) and was
not rebuilt; the views, the sign-off run and the own checks ran from there.

Sign-off run
------------

``signoff run signoff/barite_srch.toml -j 10 --record`` on the final
database, in func, shift and capture at SS, TT and FF:

.. code-block:: text

   SIGNOFF FAIL barite_srch (not signed off): 23 passed; failed: record; open: rtl, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=14447 wire_length_um=6.9102e+05 power_mw=89.389 period_ns=1 setup_slack_ns=0.051926 hold_slack_ns=-0.003753 ...

``lock`` is not applicable in a clone outside the project's workspace, as
it compares with files that only the workspace holds; it passes in the
working tree. ``record`` failed only because the pending list still named
it: the run wrote its 17 figures to ``runs/signoff.csv`` (committed as the
run wrote it) and the row is gone. The other four failures stand in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff_full1 (route2)
     - rebuild1
   * - slack, setup
     - +52.6 ps
     - +51.9 ps
   * - slack, hold
     - -14.8 ps at SS (4 endpoints), -11.3 ps at FF (52)
     - met at SS and TT; -3.8 ps at FF (2 endpoints, u_pcs0's bank write data)
   * - clocks, tree
     - core_clk and cap_clk drive 10 registers with no tree cell
     - passed
   * - clocks, slew at TT (limit 60 ps)
     - 127 ps, 187 pins
     - 104 ps, 121 pins (leaves that also drive a bank's clock pin)
   * - electrical, data slew (limit 320 ps)
     - 518 ps at SS, 70 pins
     - 325 ps at SS (16 pins), 341 ps at FF (29 pins)
   * - electrical, port buffers
     - 14 ports unbuffered
     - passed
   * - rtl
     - 366 registers not proved
     - 366 registers not proved (unchanged)
   * - power, ir
     - not computed (workload period)
     - passed, 89.4 mW
   * - checks passed
     - 21
     - 23

Own checks
----------

From the same ``make signoff``, on the final database with its SPEF:

.. code-block:: text

   func     slow  core_clk  registers  15337  insertion  407.8 ps  min  374.4  max  461.0  skew  86.5 ps  (latest u_snap/bank_read[5]$_DFF_P_)
   FAIL func slow core_clk: skew 86.5 ps over 80 ps
   func     slow  cap_clk   registers   1640  insertion  423.1 ps  min  408.3  max  439.7  skew  31.4 ps
   func     slow  cfg_clk   registers    334  insertion  348.1 ps  min  338.7  max  358.5  skew  19.8 ps
   func     fast  core_clk  registers  15337  insertion  247.2 ps  min  224.5  max  299.6  skew  75.1 ps
   func     slow  core_clk and cfg_clk  pairs   429  offset  90 ps  skew  52.6 ps
   func     fast  core_clk and cfg_clk  pairs   429  offset  45 ps  skew  23.2 ps

Insertion now lies within 5% of its target in every domain (core_clk
407.8 ps, 2.9% under; route2 had 388.7 ps), and the core-to-cfg skew with
the modem's offset fell from 92.8 to 52.6 ps. core_clk skew went from 70.0
to 86.5 ps: its latest register hangs on leaf 90, which drives 41
registers and bank 5's clock pin, 90 um off. The same leaves carry the
clock slew misses. A bank's clock pin wants a leaf of its own, or a buffer
of its own at the bank, in the next tree.
