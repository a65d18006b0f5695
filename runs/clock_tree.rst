Clock tree settings
===================

The tree is built from the placed design with the kit's LVT buffers, clock
wires estimated on M5 (``set_wire_rc -clock -layer M5``) and the SRAM clock
pins held back. The first tree, with the stock settings and buffers up to
BUFx12f, reached a mean core_clk insertion of 480 ps at the slow corner,
60 ps over the 420 ps target, so no padding could apply.

.. code-block:: text

   [INFO CTS-0098] Clock net "core_root_regs"
   [INFO CTS-0099]  Sinks 5232
   [INFO CTS-0102]  Path depth 6 - 7
   [INFO CTS-0207]  Dummy loads inserted 455
   post_cts_repair: core_clk mean insertion 480.5 ps over 15337 registers

The ungated registers hang from a tree six to seven buffers deep, and the
tree builder delays it further (``delaybuf_*``) to meet the 260 clock gates,
whose own tree is three to four buffers deep. Long H-tree branches were
driven by a chain of small buffers. Each setting below was tried on the same
placed design, building the tree only (no SRAM pins, no repair). Figures
are the mean and the spread of all core_clk register latencies at the slow
corner, the controllers' own registers included.

.. list-table::
   :header-rows: 1

   * - Buffers and options
     - core_clk mean (ps)
     - core_clk spread (ps)
     - cap_clk mean (ps)
     - cfg_clk mean (ps)
   * - BUFx4, x8, x12f (stock options)
     - 463.8
     - 112.1
     - 293.8
     - 250.2
   * - BUFx12f, x16f, x24, root BUFx24
     - 457.0
     - 105.0
     - 309.6
     - 255.5
   * - as above, clusters of 40 within 60 um
     - 457.7
     - 106.3
     - 304.0
     - 249.1
   * - BUFx12f, x16f, x24, a buffer every 150 um, branch buffers at 120 um
     - 463.4
     - 116.7
     - 297.8
     - 255.5
   * - BUFx8, x12f, x16f, a buffer every 100 um, branch buffers at 80 um
     - 439.9
     - 85.4
     - 270.8
     - 233.7
   * - as above, clusters of 30 within 40 um
     - 434.3
     - 113.0
     - 274.1
     - 226.8
   * - as above, ``-balance_levels``
     - 439.9
     - 85.4
     - 270.8
     - 233.7

The flow now builds the tree with BUFx8 to BUFx16f, a buffer every 100 um
and branch buffers at 80 um (``CTS_ARGS`` in flow/closure.mk). Of the
remaining insertion, about 160 ps lies ahead of the root: the input, a two
level tree for the controller's eleven sinks, the ICGx2 (32 ps) and the
OR2x2 at the root (57 ps into the root net). The rest is the tree's balance
against the clock gates, so the 420 ps target needs a shallower gate tree or
a stronger root gate, not padding.

Padding
-------

After the tree, buffers (BUFx4) go in series at each root until the mean at
the slow corner is within half a buffer of its target. On the later
placement that the first routed run used:

.. code-block:: text

   post_cts_repair: core_clk mean insertion 449.0 ps over 15337 registers, 449.0 ps after 0 pad buffers (target 420)
   post_cts_repair: cap_clk mean insertion 437.6 ps over 1640 registers, 437.6 ps after 0 pad buffers (target 420)
   post_cts_repair: cfg_clk mean insertion 218.7 ps over 334 registers, 359.8 ps after 6 pad buffers (target 350)

A full measure of every register's latency takes about a minute on this
design, so one register of each domain follows the padding, and the first
version, which measured the whole domain after each buffer, was stopped.

SRAM clock pins
---------------

The ten SRAM clock pins are taken off before the tree is built and joined to
a leaf of the register tree afterwards. In the first routed run the search
for leaves passed only buffers named by the tree builder (``clkbuf_*``), not
its delay buffers (``delaybuf_*``) at the head of the register tree, so it
found only the leaves of the clock gates' tree. Banks 0 and 1, 2 and 3, and
4 to 7 with both PCS banks then shared three of those leaves, far from most
of them. The banks' clock pins arrived 550 to 650 ps after the edge, the
spread of core_clk rose to 153 ps, and hold at the banks' inputs missed by
up to 283 ps at the fast corner.

.. code-block:: text

   post_cts_repair: u_snap/bank\[4\].u_sram/u_macro/clk on clknet_leaf_28_core_root
   func     slow  core_clk  registers  15337  insertion  449.0 ps  min  414.6  max  567.7  skew 153.2 ps
   func     fast  core_clk  registers  15337  insertion  272.7 ps  min  245.8  max  377.0  skew 131.2 ps

The search now passes every buffer, keeps only leaves that clock flops, and
gives each bank a leaf of its own.

On the placed design of the next placement run, the tree with every bank on
a leaf of its own gave the figures below, from the clock script on the
tree's database (placement parasitics, the controllers' own registers left
out).

.. code-block:: text

   post_cts_repair: cap_clk mean insertion 315.0 ps over 1640 registers, 419.5 ps after 5 pad buffers (target 420)
   post_cts_repair: cfg_clk mean insertion 222.5 ps over 334 registers, 339.3 ps after 5 pad buffers (target 350)
   func     slow  core_clk  registers  15337  insertion  489.6 ps  min  466.5  max  544.9  skew  78.4 ps  (latest u_snap/bank[7].row[7]$_DFFE_PP_)
   func     slow  core_clk and cfg_clk  pairs   429  offset   0 ps  skew 166.4 ps  (u_regs/cmd_code[1]$_SDFFCE_PN1P_ to u_sched/ref_lane[4]$_DFFE_PP_)

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Shared leaves, SS / FF
     - Own leaves, SS / FF
     - Limit
   * - core_clk insertion
     - 449.0 / 272.7
     - 489.6 / 290.5
     - 420 at SS
   * - cap_clk insertion
     - 437.6 / 262.8
     - 419.7 / 244.9
     - 420 at SS
   * - cfg_clk insertion
     - 366.7 / 213.6
     - 340.0 / 204.5
     - 350 at SS
   * - core_clk skew
     - 153.2 / 131.2
     - 78.4 / 70.7
     - 80
   * - cap_clk skew
     - 18.8 / 17.1
     - 32.7 / 23.2
     - 80
   * - cfg_clk skew
     - 10.6 / 11.7
     - 18.5 / 19.4
     - 80
   * - core_clk to cfg_clk, no offset
     - 85.4 / 66.0
     - 166.4 / 100.5
     - 80
   * - core_clk to cfg_clk, late offset (90 / 45)
     - 30.1 / 21.0
     - 76.4 / 55.5
     - 80
   * - Hold buffers
     - 18,265
     - 14,955
     -

The two columns come from different placements, so insertion is not
compared between them. The core_clk tree is 70 ps over its target, which
leaves the core to cfg skew without the modem's offset at 166 ps, since
cfg_clk is padded to 350 ps. Both need a shallower tree ahead of the
registers (see above), and padding cannot lower either.

With limits a tenth of the specification's (tests/cases/tight_clock_limits.tcl)
the same script reports 12 misses and fails.
