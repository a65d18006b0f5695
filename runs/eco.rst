Routed ECO
==========

The first whole sign-off run (signoff_full1.rst) left hold misses of a few
picoseconds, slow clock and data edges, unbuffered ports, and a tree that
reaches its registers 30 ps earlier than its target once the routing is
extracted, since the tree was padded against placement estimates. These are
mended on the routed database by ``flow/eco.tcl`` (``make eco``), which
holds every placed cell, adds or resizes only the cells below, legalizes
them, destroys the wires of the nets that they touch and routes those again
incrementally. It then writes a new fill database, from which the flow's
final report, extraction and GDS run again in build/eco.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - a BUFx12f at each clock pin, so that no clock pin drives the
       controllers' registers directly
     - 3
   * - a BUFx4 at every other port that met logic directly (scan_in[12] and
       ten scan_out pins)
     - 11
   * - root pads against the extracted means (core_clk 388.7 ps, cap_clk
       387.4 ps, cfg_clk 354.2 ps)
     - 1 on core_clk, 1 on cap_clk
   * - a BUFx4 at the driver of every net with an edge over 300 ps at SS
     - 62
   * - the next larger buffer at each clock leaf with an edge over 80 ps at
       SS
     - 6 leaves, to BUFx24
   * - hold repair at a 5 ps margin against the flow's extraction
     - 222 buffers for 282 endpoints

.. code-block:: text

   eco: 62 nets and 6 clock leaves with slow edges
   eco: core_clk mean insertion 388.7 ps extracted, 34.2 ps added by its port buffer and 1 pads (target 420)
   eco: cap_clk mean insertion 387.4 ps extracted, 25.3 ps added by its port buffer and 1 pads (target 420)
   [INFO RSZ-0046] Found 282 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 222 hold buffers.

The delay that the port buffer adds was read at the first tree buffer under
placement estimates, and for cfg_clk it read 0 ps, so that figure is not
trusted. The clock script on the final database gives the real insertion
below.

A first try at a hold margin of 20 ps found 15,426 endpoints and had placed
10,300 buffers when it was stopped. With the flow's extraction, 160
endpoints lay below 0 ps, 414 below 5 ps and 1,351 below 10 ps, and the
worst at the banks' write data (-11.25 ps at FF) equalled sign-off's.

Result
------

Incremental global routing took the new nets without overflow, but detailed
routing did not converge and then stopped. The first pass over the whole
block left 2,922 violations, the second 1,740, and the third was at 1,700
when the router stopped on a pin that it could not reach.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2922.
   [INFO DRT-0199]   Number of violations = 1740.
   [ERROR DRT-1231] Pin u_corr0/g_lane\[14\].u_lane/g_word\[3\].chips\[1\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 235 DRT-1231

No database came out of the ECO, so the sign-off run and the views still
read the database of the gds stage, and every miss of signoff_full1.rst
stands. The failing pin's net is a scan enable that the ECO did not touch.
The next attempt destroys the wires of the nets around each new cell as
well, and takes fewer new cells at a time: the 62 slow-net buffers were
placed at their drivers, inside the densest rows.
