Hold repair after the tree
==========================

Timing is repaired once, right after the tree, with the flow's constraints
read again so that the port budgets follow the built tree. Both corners are
loaded. At the flow's hold margin of 20 ps the repair found 18,531
endpoints, placed 18,393 buffers in eleven minutes and stopped at its buffer
limit, with the total hold slack no longer moving.

.. code-block:: text

   [INFO RSZ-0046] Found 18531 endpoints with hold violations.
       final |       5 |   18393 |            0 |    +5.0% | -4627.000 | -50118.723 | u_core_occ/u_scan_and/B
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0060] Max buffer count reached.

The worst endpoint is the clock gating check on the scan leg of each clock
controller (``u_core_occ/u_scan_and``, ``u_cap_occ/u_scan_and`` and the cfg
clock mux). The flow's constraints give scan_en and test_mode a minimum
input delay of zero against the rising edge of scan_clk. The gate wants its
enable held until scan_clk falls, 5 ns later, so about 4.6 ns of hold is
missing, and no buffer mends that. The test protocol changes both inputs
only while scan_clk is low, so their input delays belong to the falling edge
of scan_clk. That change lies in the constraints and is not made here.

Of the endpoints that miss at a margin of zero on the unrepaired tree, most
are scan shift hops within core_clk (1,736 SI pins) and cfg_clk to core_clk
transfers (329 D pins), which cfg_clk's lower insertion (350 ps against
420 ps) makes short at the fast corner.

The margin is now 10 ps for this stage (``HOLD_SLACK_MARGIN`` in
flow/closure.mk), the repair keeps its buffers when it stops, and global
route runs without a second repair.

.. list-table::
   :header-rows: 1

   * - Hold margin
     - Endpoints found
     - Buffers
     - Repair time
     - Worst hold (ps)
     - Hold TNS (ps)
     - Worst setup (ps)
   * - 20 ps
     - 18,531
     - 18,393 (stopped, RSZ-0060)
     - 11 min
     - -4,627
     - -50,119
     - not reached
   * - 10 ps
     - 9,835
     - 18,265
     - 8 min
     - -4,555
     - -37,184
     - +48.6

Slack is the flow's own (placement parasitics, both corners in one session,
functional and shift paths together).
