Release 2.0, first build: the outline shrank with the netlist
=============================================================

Run ``r20a`` took the RTL of release 2.0 (commit 820df12: standing
references with chip registers, clock gates for the enable registers and
the SRAM banks) through synthesis, placement, the clock tree and global
routing in the project's build folder, with
``make eco FLOW_THREADS=8 CLOSURE_THREADS=10 SKIP_REPORT_METRICS=1``.
Detailed routing stopped in its first pass.

.. code-block:: text

   floorplan: cells 11891 um2 (17614 flops), scan 1284, taps 40, macros 12640
   floorplan: box 295.65 x 197.10 um, notch 118.26 x 78.84 um, L area 48949 um2, utilization 52.8%
   [WARNING DRT-0419] No routing tracks pass through the center of Term u_snap/bank\[0\].u_sram/u_macro/wd_in[10]
   [ERROR DRT-0255] Maze Route cannot find path of net u_snap/bank\[0\].u_sram/bank_clk in worker of routeBox ( 15960 111720 ) ( 19950 115710 ).
   [ERROR DRT-0255] Maze Route cannot find path of net u_snap/bank_rdata\[1016\] in worker of routeBox ( 15960 159600 ) ( 19950 163590 ).
   Error: detail_route.tcl, 54 DRT-0255

Cause
-----

``flow/floorplan.tcl`` sized the outline from the synthesized area at the
floorplan's utilization of 53%, rounded up to whole rows. Release 1.0's
netlist gave 299.70 x 199.80 um, the outline fixed at RTL freeze. Release
2.0's netlist is 183 um2 smaller (11,891 against 12,074 um2 of cells), so the
same rule gave 295.65 x 197.10 um. The macros keep their places relative
to the outline's edges, so they moved by a fraction of a track pitch, and
1,001 SRAM pins (the warning limit) lay off every routing track, against
none in release 1.0. The router then found no path out of the pin edge of
bank 0 in 12 workers of its first pass. The sign-off goal on the die area
would have failed as well.

The run up to global routing judged the RTL changes on a slightly smaller
outline: global routing had no overflow, setup was +14.2 ps and hold
+10.0 ps after its repair, and the tree took 8,469 hold buffers (5,380 in
release 1.1's build). Where the extra hold buffers sit was not read.

Fix
---

The floorplan now sets the outline to release 1.0's 299.70 x 199.80 um and
reports the utilization that the netlist gives in it (51.4% for release
2.0). Run ``r20b`` follows with that fix alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - r20a
   * - Cells at synthesis (area with macros)
     - 88,050 (24,473 um2)
     - 88,482 (24,275 um2)
   * - Outline
     - 299.70 x 199.80 um
     - 295.65 x 197.10 um
   * - Hold buffers after the tree
     - 5,380 (release 1.1's build)
     - 8,469
   * - Setup / hold after global routing
     - +11.6 / +9.8 ps (release 1.1's build)
     - +14.2 / +10.0 ps
   * - Detailed routing
     - 0 violations
     - stopped, DRT-0255 beside bank 0
