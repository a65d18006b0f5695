Clock tree, second round
========================

The tree of the first round (clock_tree.rst) reached a mean core_clk
insertion of 489.6 ps at the slow corner against the 420 ps target. The
tree builder's report showed where the depth lies.

.. code-block:: text

   [INFO CTS-0098] Clock net "core_clk_regs"
   [INFO CTS-0099]  Sinks 11
   [INFO CTS-0102]  Path depth 2 - 2
   [INFO CTS-0098] Clock net "core_root"
   [INFO CTS-0099]  Sinks 266
   [INFO CTS-0102]  Path depth 4 - 5
   [INFO CTS-0098] Clock net "core_root_regs"
   [INFO CTS-0099]  Sinks 5055
   [INFO CTS-0102]  Path depth 6 - 7
   [INFO CTS-0098] Clock net "u_corr1\/g_lane\[9\].u_lane\/g_word\[7\].word_clk"
   [INFO CTS-0099]  Sinks 35
   [INFO CTS-0102]  Path depth 2 - 2

Three changes followed, each aimed at a stage of that path.

- The clock gates use ICGx5 in place of ICGx2. Both load the tree with
  2.13 fF, and into 46 fF at SS the ICGx5 takes 70 ps where the ICGx2 takes
  132 ps. The root gates of both controllers and of the cfg clock mux are
  OR2x6 in place of OR2x2.
- The tree builder gave each clock pin's net, which holds only the
  controller's own eleven registers and its functional gate, a tree of two
  levels and a delay chain for those registers. After the tree the pin
  drives them directly, so no sink of the domain waits for that tree
  (``flow/post_cts_repair.tcl``). The controller's registers only talk to
  their own gate.
- Leaf clusters of up to 40 sinks within 80 um.

With the first two changes and the tree settings of the first round, the
full clock-tree stage gave the figure below.

.. code-block:: text

   post_cts_repair: core_clk drives 11 pins after 32 tree cells removed
   post_cts_repair: core_clk mean insertion 461.3 ps over 15337 registers, 461.3 ps after 0 pad buffers (target 420)

Tree settings were then compared on that placement, building the tree only
(controller nets unbuffered, no SRAM pins, no repair). Figures are the mean,
the least and the greatest latency of the registers of each clock at the
slow corner with placement parasitics, in ps.

.. list-table::
   :header-rows: 1

   * - Settings
     - core_clk mean
     - core_clk min / max
     - cap_clk mean
     - cfg_clk mean
     - Tree cells
   * - first round (buffer every 100 um, branches at 80 um)
     - 461.5
     - 425.7 / 511.3
     - 358.7
     - 223.3
     - 3,280
   * - as above, clusters of 40 within 80 um
     - 431.3
     - 396.2 / 477.6
     - 357.4
     - 211.7
     - 2,452
   * - as above, BUFx24 added
     - 454.6
     - 428.1 / 501.2
     - 374.2
     - 221.7
     - 2,443
   * - buffer every 150 um, branches at 120 um, clusters of 30 within 60 um
     - 407.2
     - 359.1 / 452.0
     - 358.6
     - 215.0
     - 2,516
   * - as above, ``-balance_levels``
     - 407.2
     - 359.1 / 452.0
     - 358.6
     - 215.0
     - 2,516
   * - buffer every 150 um, branches at 120 um, clusters of 40 within 80 um
     - 401.5
     - 355.8 / 449.6
     - 357.4
     - 211.7
     - 2,437

The longer buffer distance lowers insertion further, but spreads the
registers by 93 to 94 ps, over the 80 ps skew limit. The flow takes clusters
of 40 within 80 um at the first round's distances (``CTS_ARGS`` in
flow/closure.mk), whose spread of 81 ps is the least of the table.

Hold repair
-----------

The flow's constraints left the scan legs' gating hold check in place, which
had the repair chase a 4.6 ns miss that no buffer mends (hold_repair.rst).
The flow now drops that check with the same reason as shift mode. The
repair then found 9,270 endpoints, nearly all of them scan inputs, and
placed 15,460 buffers, leaving -67 ps.

.. code-block:: text

   [INFO RSZ-0046] Found 9270 endpoints with hold violations.
      810 |       0 |    2056 |            0 |    +0.6% | -103.729 | -43679.312 | u_corr0/g_lane[2].u_lane/g_word[6].chips[23]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 15460 hold buffers.
   worst slack min -67.10

Stitching by place alone chains a flop of one word's gate to the next
word's, across two branches of the tree. The stitch script now keeps the
flops of each clock gate together in their chain, at the gate's mean place
along the chain's path. It also pairs each FIFO synchronizer's first stage
with its own second stage: it had looked for the second stage through
buffers only, while the stage is fed through its synchronous reset gate, so
every first stage had fed the scan input of an unrelated flop.
