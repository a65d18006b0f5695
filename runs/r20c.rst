Release 2.0, third build: cell area
===================================

Run ``r20c`` is release 2.0's first attempt at its cell-area target that
changes something for it. r20b (runs/r20b.rst) held 14,714 um2 of standard
cells after global routing against the limit of 14,298 um2, release 1.1's
area. Two causes were read from r20b's databases, both in the tree stage:

- Hold buffers. The hold repair after the tree inserted 8,233 BUFx2
  (``[INFO RSZ-0032] Inserted 8233 hold buffers.``), and r20b's routed
  database held 9,210 in 670 um2. The platform's dont-use list bars every
  ``*xp*`` cell, the library's delay cells HB1xp67 to HB4xp67 among them.
  At FF, HB4xp67 gives 28.6 ps in 0.102 um2 and BUFx2 11.0 ps in 0.073 um2
  (first entries of their Liberty tables), so about 1.9 times the delay per
  um2, and the repair takes the buffer with the most delay per area.
- Small gated trees. The tree builder has only the main tree's buffers
  (BUFx8, BUFx12f, BUFx16f). Behind each reference-word gate of the lanes,
  which serves about 36 registers in one cluster, it built a BUFx16f root
  and four BUFx16f leaves: 1,318 BUFx16f in 423 um2 behind gates on r20b's
  tree, with five to twelve sinks a leaf.

Changes (commit a53b731): hold repair after the tree and in the ECO may use
the delay cells, which are barred again once it is done; each gated tree
whose sinks are all registers, at most 64, takes the smallest of BUFx4f,
BUFx6f, BUFx8 and BUFx12f, the same for every buffer of the tree, whose
sinks' clock arrival at SS stays within 4 ps of the tree as built
(flow/gated_trees.tcl). Nothing in the RTL, the constraints, the margins or
the floorplan changed.

Build
-----

The build took r20b's synthesis, floorplan and placement unchanged (copied,
``inputs unchanged`` on each), in a checkout of its own. Its tree stage ran
five times at 4 threads: the delay cells alone (2,272 hold buffers); the
gated trees, which stopped at once on a setting that the flow's hook
procedure could not see (now global); the gated trees again, which found 12
trees only, because the tree builder's dummy loads (``clkload*``) stopped
the walk (the script now passes over them); the final script, which wrote
its database and then stopped with ``mv: cannot stat .../4_1_cts.tmp.log``
from the flow's log wrapper, a cause not found; and the final script
again, whole, at the project's 10 threads, with the same figures. The
stages after the tree then ran with ``make vt`` at the project's thread
counts (10 for routing and the final report, 8 for the ECO, 4 for the
threshold-voltage stage).

.. code-block:: text

   gated_trees: 296 small gated trees, buffers 461.9 um2 before, 176.2 um2 after; BUFx6f_ASAP7_75t_L 30 BUFx4f_ASAP7_75t_L 260 BUFx12f_ASAP7_75t_L 6
   post_cts_repair: core_clk mean insertion 457.4 ps over 15619 registers, 457.4 ps after 0 pad buffers (target 459)
   post_cts_repair: cap_clk mean insertion 413.9 ps over 1640 registers, 442.9 ps after 1 pad buffers (target 435)
   post_cts_repair: cfg_clk mean insertion 222.5 ps over 350 registers, 346.8 ps after 5 pad buffers (target 357)
   [INFO RSZ-0032] Inserted 2547 hold buffers.
   worst slack max 16.77
   worst slack min 10.00

Global routing had no overflow (21.4% of the resources used, M2 42.3%),
split 21 clock leaves over 58 ps and inserted 469 and 168 hold buffers in
its two repairs (BUFx2, since the delay cells are barred there), and ended
at setup +6.4 ps and hold +10.0 ps under the flow's constraints.

.. list-table:: Standard cells by script (cells other than taps and fill; um2)
   :header-rows: 1

   * - Stage
     - r20b
     - r20c
   * - After the tree and its repair (``4_cts.odb``)
     - 14,550.3 (8,235 hold buffers, 600.9)
     - 14,033.2 (3,628 hold buffers, 369.5)
   * - After global routing (``5_1_grt.odb``)
     - 14,714.3
     - 14,166.2 (4,265 hold buffers, 415.3)
   * - Setup / hold after global routing (flow)
     - +2.0 / +9.9 ps
     - +6.4 / +10.0 ps

The limit is 14,298.0 um2; r20c stands 131.8 um2 under it after global
routing.
