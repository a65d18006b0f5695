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
a leaf of the register tree afterwards. In the first routed run every bank
took the leaf whose buffer lay nearest its pin, so banks 0 and 1, 2 and 3,
and 4 to 7 with both PCS banks shared three leaves. The clock script then
found a core_clk spread of 153 ps at the slow corner. The same settings
gave 66 ps on the earlier placement before any bank was joined.

.. code-block:: text

   func     slow  core_clk  registers  15337  insertion  449.0 ps  min  414.6  max  567.7  skew 153.2 ps
   func     fast  core_clk  registers  15337  insertion  272.7 ps  min  245.8  max  377.0  skew 131.2 ps

The script now gives every bank a leaf of its own. That change has not been
run yet.
