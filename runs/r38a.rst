Both cfg reset copies: the signing build
=======================================

Run ``r38a`` is one ``make signoff`` of commit a8049e9 in an empty build
folder, in a second checkout of that commit, started at 14:34. Its RTL is
that of fb4f471: release 2.0's function with the per-domain reset
synchronizers (design review row 29), the payload hold (row 30), and every
cfg register reading cfg_rst_n through ``u_cfg_rst``, two stages without a
clear, while only the AXI ready and response flops read the copy with an
asynchronous clear, ``u_cfg_bus_rst`` (row 31). Every stage, from
synthesis to the last master swaps, was built in this run, followed by the
record run, the views and the own checks. Nothing else ran on the machine
up to the ECO; CI ran beside the threshold-voltage stage and the last
stage at 6 threads. The whole target took 4 h 27 min (14:34 to 19:01).

Why the layout was built again
------------------------------

In the RTL of 96aef46, whose layout is run r30b, ``srch_regs`` read the
copy of cfg_rst_n with an asynchronous clear as data at the edge at which
a command leaves for the core side, in the send decision and in the
payload hold. A fall within that edge's setup and hold window could reach
``cmd_toggle``, ``cmd_busy``, ``cmd_code``, the payload registers and their
clock gates at different edges, so the core side could carry a command out
with a cleared payload or as a command of another kind. ``make
cfg-reset-split`` sweeps the fall from 60 ps before to 20 ps after each
command's send edge in 2 ps steps, with each reset reader on its own copy
delayed by 1 to 40 ps. On the RTL before fb4f471 (``make
cfg-reset-split-fail``, seed 1) it failed 9 REF_DATA, 12 PASS_CTRL, 8
COMMAND and 7 SNAP_DATA points of 41; on this run's RTL it fails none.

Own checks of the RTL, beside the flow
--------------------------------------

.. code-block:: text

   pulse count: 8 passed, 0 failed
   RESET_X PASS
   135 jobs on 4 cores in 125 s
   RESET_SPLIT PASS
   case ref_data: 0 of 58 points failed
   case pass_ctrl: 0 of 58 points failed
   case capture: 0 of 58 points failed
   case snap_read: 0 of 58 points failed
   11 jobs on 4 cores in 85 s, seed 54999
   CFG_RESET PASS
   case ref_data: 0 of 41 points failed
   case pass_ctrl: 0 of 41 points failed
   case capture: 0 of 41 points failed
   case snap_read: 0 of 41 points failed
   6 jobs on 4 cores in 148 s, seed 1
   CFG_RESET_SPLIT PASS

Build
-----

At the flow's pinned thread counts (10 up to the GDS, 12 for the ECO, 8
for the threshold-voltage stage and the last master swaps).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, global and detailed placement
     - 140, 96, 332 and 324 s
     - 16 scan chains; the cfg_clk chain 348 flops
   * - clock tree and repair
     - 589 s
     - core_clk's register mean 475.1 ps at SS before repair (placement
       estimates); 14 early gates padded; cap_clk 421.3 ps and cfg_clk
       361.0 ps after their pads; 1,199 hold buffers
   * - global route with repair
     - 1,080 s
     - no overflow; setup +13.88 ps and hold +10.01 ps (flow; run r30a:
       +4.71 and +9.96 ps); 288 and 152 hold buffers in two rounds
   * - detailed route
     - 5,341 s (of 6,434 s for the route stage), peak 35.5 GB (process)
     - 0 violations, 685,365 um of wire
   * - fill, final report and GDS
     - 271 and 12 s
     -
   * - routed ECO
     - 2,117 s, one try
     - 97 port buffers, 18 hold buffers, one slow-edge net; cap_clk
       padded by 47.7 ps (383.3 ps extracted), core_clk 429.2 ps and
       cfg_clk 353.3 ps left as they were; 76 held nets near 61 new port
       nets released before the first try; 0 violations; 93,646 held
       wires equal the routed database
   * - threshold-voltage stage, final report and GDS
     - 1,933 s
     - 0 cells SLVT (setup at SS was 7.77 ps before and no path was below
       the 5 ps of the SLVT step); 88,345 cells to RVT; in the stage's own
       timing setup +7.77 to +10.00 ps at SS and hold +2.35 to +8.71 ps at
       FF; standard-cell leakage at SS 1.111 to 0.282 mW; 0 swaps undone by
       the final check
   * - last master swaps, final report and GDS
     - 983 s
     - 0 cells swapped: no data pin over 315 ps at SS, and the mean
       insertion at SS within the stage's bound for every clock (core_clk
       428.8, cap_clk 431.9 of at most 436.0 ps; cfg_clk 353.4 of at most
       362.5 ps)
   * - record run (10 threads) beside the views and the layout's own checks
     - 41 min in all
     - SIGNOFF FAIL (27 passed; failed: clocks); views and own checks passed

Record run
----------

``signoff run --record`` (``make signoff``, 10 threads):

.. code-block:: text

   FAIL  clocks       24 of 27 items passed, 1344 s
           fail slew/func/TT: 65.241 ps (at most 60), u_pcs0/item_q[4]$_DFF_P_/CLK; 21 of 17630 pins over
           fail slew/shift/TT: 65.241 ps (at most 60), u_pcs0/item_q[4]$_DFF_P_/CLK; 21 of 17630 pins over
           fail slew/capture/TT: 65.241 ps (at most 60), u_pcs0/item_q[4]$_DFF_P_/CLK; 21 of 17630 pins over
   SIGNOFF FAIL barite_srch (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=88549 cell_area_um2=14150 wire_length_um=6.8553e+05 power_mw=50.419 setup_slack_ns=0.010003 hold_slack_ns=0.009701

Every other check passed: lock, size, placement, structure, design, grid,
equiv, lvs, crossings, bench, parasitics, electrical, slack, corners,
coverage, macros, exceptions, constrained, sdc, rtl, power, gatesim,
routing, drc, ir, mutants and goals. Worst paths (scripts/worst_paths.py
on the run's timing reports): setup +10.0 ps at SS, u_corr1/flush to
u_corr1/g_lane[15].u_lane/high_q[7]; hold +9.7 ps at FF,
u_snap/write_data[88] to u_snap/write_data[70]. Power at the workload
50.42 mW (clock 5.19, sequential 5.25, combinational 8.89, macros 31.09
mW, an estimate; leakage 1.32 mW); IR drop 1.16% (8.14 mV) on the worse
rail.

Own checks on the final database
--------------------------------

.. code-block:: text

   func     slow  core_clk  registers  15619  insertion  428.8 ps  min  390.5  max  468.5  skew  78.1 ps
   func     slow  cap_clk   registers   1640  insertion  431.9 ps  min  419.7  max  443.9  skew  24.2 ps
   func     slow  cfg_clk   registers    350  insertion  353.4 ps  min  342.4  max  360.8  skew  18.4 ps
   func     fast  core_clk  registers  15619  insertion  256.8 ps  min  233.7  max  283.5  skew  49.8 ps
   vt_share: SLVT 0.0% of 93475 cells, within 32%
   scan_en: 17947 scan enables, latest 1553.5 ps, budget 8014.9 ps
   scan shift: 16 passed, 0 failed
   pulse count: 8 passed, 0 failed
   stdcell_leakage_cut_pct 80.0 min 40 PASS (TT 23.60 uW, release 1.1 117.78 uW)

``make floorplan-check`` passed (utilization of the L 51.4%, the cfg
chain 348 flops). core_clk's skew, 78.1 ps at SS, is 1.9 ps under the
specification's 80 ps.

The slow clock leaves
---------------------

The 21 pins sit on four leaves of gated trees: ``clknet_2_1__leaf_u_pcs0/item_clk``
(10 registers over 24 x 46 um), ``clknet_2_2__leaf_u_pcs0/pass_clk`` (13
over 24 x 109 um), ``clknet_2_3__leaf_u_pcs0/pass_clk`` (18) and
``clknet_2_1__leaf_u_pcs1/pass_clk`` (12 over 7 x 107 um), each driven by a
BUFx12f. The slew at the far pins is nearly the same at every corner (70.0
ps at SS, 65.2 at TT and 64.9 at FF on the worst), so it is the wire's. The
ECO took register clock pins over 80 ps at SS as slow (flow/eco.tcl),
assuming that 80 ps at SS stands for 60 ps at TT, which holds for a cell's
edge but not for a wire's, and it found no slow leaf.

A probe on the final database with its SPEF (OpenROAD, slow corner, no
wire changed) put larger cells on the four leaf buffers:

.. list-table::
   :header-rows: 1

   * - Leaf buffer
     - Worst pin at SS, per leaf (ps)
   * - BUFx12f (as built)
     - 68.6, 68.6, 64.0, 70.0
   * - BUFx16f
     - 66.5, 64.7, 61.9, 66.9
   * - BUFx24
     - 64.5, 62.4, 59.8, 65.2
   * - BUFx16f SLVT
     - 64.9, 62.4, 60.2, 65.1

So the ECO's way with a slow leaf, the next larger buffer, cannot mend
these. After this run flow/eco.tcl holds register clock pins to 57 ps at
SS and splits each slow leaf: the registers are sorted along the longer
side of their box, and the half farther from the leaf buffer moves to a
new buffer of the same cell, fed from the leaf buffer's input net and
placed at that half's centre. With ``ECO_STOP_BEFORE_ROUTE=1`` on this
run's GDS-stage database it found 12 slow leaves at SS, split five of
them (the four above and ``clknet_2_1__leaf_u_pcs1/item_clk``), left seven
SRAM bank clock gates (ICGx5, not buffers) as they are, inserted 44 hold
buffers (18 in this run's ECO) and stopped before routing with 299
changed nets. The same ECO then ran in full, once, at 12 threads on that
database, outside ``make signoff`` (its first try only, without
flow/eco_tries.sh): detailed routing left one violation, an M2 short
between the held net ``net10081`` and the new leaf net
``eco_leaf_clknet_0``, so the script stopped before writing its database,
and the slew of the split leaves was not measured. In ``make eco`` that
net would be released and routed again in a second try; that was not run.
The split has not been signed off.
