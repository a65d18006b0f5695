Placement density
=================

The first complete placement ran at the stock target density of 0.62. The
L holds 84,910 cells of 13,190 um2, 12,640 um2 of macros and their halos, so
the rows are about 40% full on average, and at 0.62 the placer packed the
corner block and left the north strip beside the notch and the top of the
east arm almost empty. A target of 0.50 spreads the cells over the whole L at
no cost in timing.

.. image:: placement_density.png
   :width: 480

Placement density at 0.50 (green about half full, blue empty), banks 0 to 3
on the north edge, banks 4 to 7 and the PCS banks on the south edge.

.. code-block:: text

   PASS region density         worst 49.0% (corner block south-east) of 12 regions, limit 70%
   func: worst slack max 137.15,worst slack min -92.52,tns max 0.00

.. list-table:: Placed design, func mode, slow corner, ideal clocks
   :header-rows: 1

   * - Target density
     - Worst region
     - WNS core_clk
     - TNS
     - Final overflow
   * - 0.62
     - 58.0% (corner block south-east)
     - +146 ps
     - 0
     - 0.099
   * - 0.50
     - 49.0% (corner block south-east)
     - +137 ps
     - 0
     - 0.099

The units land near the places that the plan gives them, with one exception:
the channel 0 lanes fill the corner block's west part (x 8 to 80 um, y 20 to
104 um for the middle 80% of their cells) and the north strip holds replay
channel 0 and the snapshot store control instead. Timing does not suffer,
since the lanes take their samples from a broadcast register.

.. list-table:: Middle 80% of each unit's cells at 0.50
   :header-rows: 1

   * - Unit
     - Cells
     - x (um)
     - y (um)
   * - u_corr0
     - 21,332
     - 8 to 80
     - 20 to 104
   * - u_corr1
     - 21,319
     - 136 to 250
     - 16 to 96
   * - u_replay0
     - 7,742
     - 104 to 165
     - 146 to 185
   * - u_replay1
     - 7,790
     - 112 to 158
     - 97 to 132
   * - u_front
     - 2,389
     - 156 to 178
     - 125 to 158
   * - u_fifo
     - 5,605
     - 168 to 246
     - 102 to 118
   * - u_regs
     - 1,897
     - 67 to 97
     - 48 to 64
   * - u_result
     - 472
     - 119 to 138
     - 1 to 13

The worst setup path runs in the energy unit of channel 1, from the pass's
shift amount (an inverter with 27 loads) through the saturating shift to the
energy register, 809 ps of data path. The next is the command code from the
register file to the pass queue, which takes the late cfg_clk offset of
90 ps. Hold is not repaired before the clock tree: the -92 ps is core-to-cfg
at that offset, and the SRAM inputs miss their 60 ps hold by up to 15 ps in
the test modes.

Clock tree, routing and extraction were not run here, so no figure above
includes clock skew, wire parasitics beyond the placement estimate or the
SRAMs' 10% derate on a tree.
