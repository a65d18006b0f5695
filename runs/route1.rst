First route
===========

The first run past the tree took the placed design of the flow's own build
through the tree, hold repair and global routing, and was stopped in the
second pass of detailed routing, because that pass could not end in the
time left for the run. No final database, GDS or sign-off run exists yet.

Global routing found no overflow on M2 to M7, with clock nets given M5 to
M7. Setup at global route is 320 ps worse than after the tree, because the
flow's second repair at global route is switched off (see
hold_repair.rst).

.. code-block:: text

   Total          6017789       1131938           18.81%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 828134 um
   worst slack max -272.07
   worst slack min -4536.79
   tns max -10765.46
   tns min -33171.70

The first pass of the detailed router left 30,307 violations, most of them
on M2 and M3 (end-of-line keep-out, re-check and shorts), after 30 minutes
on six threads at 31 GB.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 30307.
   [INFO DRT-0267] cpu time = 02:57:24, elapsed time = 00:30:29, memory = 30796.90 (MB), peak = 31939.27 (MB)

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - Clock tree and repair
     - 12 min 50 s
     - setup +48.6 ps, hold -4,555 ps (scan leg gating checks), 18,265 hold buffers
   * - Global route
     - 10 min 17 s
     - overflow 0, setup -272.1 ps, TNS -10,765 ps, 828,134 um
   * - Detailed route, pin access and first pass
     - 37 min
     - 30,307 violations, stopped

What was not checked: routed timing, DRC and LVS, the final clock figures
with extracted parasitics, IR drop and the sign-off run.
