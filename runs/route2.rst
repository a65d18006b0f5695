Second route
============

The second run took the design of commit 1333ec2 from placement to a routed
database with no router violation. The changes ahead of it were the larger
clock gates and root gates, the scan_en tap, the chains grouped by clock
gate with paired synchronizer stages, leaf clusters of 40 (clock_tree2.rst),
the flow constraints without the scan legs' gating hold check, and global
routing adjustments of 0.50 on M2, 0.40 on M3 and 0.20 above, set ahead of
global routing (``flow/fastroute.tcl``).

The adjustments were first given as the flow's ``FASTROUTE_TCL``, which this
version of the flow reads only at the floorplan, so the first try routed
with the platform's flat 0.25. It was stopped during global routing.

Clock tree and repair
---------------------

.. code-block:: text

   post_cts_repair: core_clk mean insertion 427.6 ps over 15337 registers, 427.6 ps after 0 pad buffers (target 420)
   post_cts_repair: cap_clk mean insertion 348.7 ps over 1640 registers, 424.8 ps after 3 pad buffers (target 420)
   [INFO RSZ-0046] Found 2667 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6327 hold buffers.
   worst slack max 94.59
   worst slack min 10.00

The clock script on the tree's database (placement parasitics) gave, in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - core_clk insertion
     - 427.6
     - 259.4
     - 420 at SS
   * - cap_clk insertion
     - 425.7
     - 261.1
     - 420 at SS
   * - cfg_clk insertion
     - 361.7
     - 215.8
     - 350 at SS
   * - core_clk skew
     - 82.9
     - 76.6
     - 80
   * - cap_clk skew
     - 17.5
     - 15.9
     - 80
   * - cfg_clk skew
     - 19.2
     - 15.5
     - 80
   * - core to cfg, modem offset (90 / 45)
     - 47.9
     - 27.1
     - 80
   * - core to cfg, no offset (reported)
     - 88.1
     - 72.1
     -

The core_clk spread is 2.9 ps over the limit at SS. Its latest register is
``u_snap/write_data[0][224]`` at 478.6 ps.

scan_en reaches the controllers' synchronizers 76.4 ps after the pin through
the tap, and its last scan enable 1,092.5 ps after it, within the 8,026 ps
that the burst wait leaves.

Routing
-------

Global routing needed eleven extra rounds to clear its overflow and ended
with none.

.. code-block:: text

   M2              639277        289637           45.31%             0 /  0 /  0
   M3             1002991        420755           41.95%             0 /  0 /  0
   Total          5635096       1215898           21.58%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 882577 um
   worst slack max 51.83
   worst slack min -7.19

The detailed router's first pass left 25,079 violations, nearly all on M2
and M3 as in the first route, but the later passes cleared them.

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4 to 16
     - 17
     - last
   * - Violations
     - 25,079
     - 2,062
     - 1,017
     - 34
     - 17 to 7
     - 7
     - 0

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 09:54:57, elapsed time = 01:04:05, memory = 31307.74 (MB), peak = 35460.75 (MB)

.. list-table::
   :header-rows: 1

   * - Stage (10 threads)
     - Run time
     - Result
   * - Clock tree and repair
     - 8 min 47 s
     - setup +94.6 ps, hold +10.0 ps (flow constraints, placement parasitics), 6,327 hold buffers
   * - Global route
     - 7 min 37 s
     - overflow 0, setup +51.8 ps, hold -7.2 ps
   * - Detailed route
     - 64 min
     - 0 violations, peak 35.5 GB
