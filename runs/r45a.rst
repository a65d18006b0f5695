Both cfg reset copies with the clock leaf split: the signing build
==================================================================

Run ``r45a`` is one ``make signoff`` of commit 75ff906 in an empty build
folder, in a second checkout of that commit, started at 13:22, then
``make signoff`` of commit 7085f33 on the same build, then its release run
(``make release``) at the commit that holds this run's runs/signoff.csv.
7085f33 differs from 75ff906 only in signoff/pending, which no stage
reads, so its ``make signoff`` found every stage's inputs unchanged and
ran the own checks of the RTL, the record run, the views and the own
checks of the layout again on the same final database.

Its RTL is that of fb4f471, as in run r38a: release 2.0's function with
the per-domain reset synchronizers (design review row 29), the payload
hold (row 30), and every cfg register reading cfg_rst_n through
``u_cfg_rst`` without a clear, while only the AXI ready and response flops
read the copy with an asynchronous clear (row 31). Its flow differs from
r38a's in the ECO only (flow/eco.tcl, flow/eco_route.tcl): register clock
pins over 57 ps at SS count as slow, each slow clock leaf driven by a
buffer is split, and held wires near the new leaf buffers' pins are
released before routing. CI ran beside synthesis to detailed routing at 4
threads; nothing else ran on the machine.

Why the ECO changed
-------------------

Run r38a's record run failed sign-off's ``clocks`` on slew at TT: 21
register clock pins of four gated leaves in u_pcs0 and u_pcs1 saw up to
65.2 ps against 60 ps. The edge at those far pins is the wire's (70.0 ps
at SS, 65.2 at TT, 64.9 at FF on the worst), so the ECO's bound then, 80
ps at SS, let them pass, and a larger leaf buffer does not mend it (a
BUFx24 still gave 65.2 ps at SS; runs/r38a.rst). One routed try of the
split on r38a's GDS-stage database, outside ``make signoff``, had left
one M2 short between a held net and a new leaf net; the new leaf buffers'
pins now release held wires as the port buffers' outputs do.

Build
-----

At the flow's pinned thread counts (10 up to the GDS, 12 for the ECO, 8
for the threshold-voltage stage and the last master swaps). Up to the GDS
every figure equals run r38a's, as the same commit's stages at the same
thread counts should give.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, global and detailed placement
     - 187, 132, 470 and 381 s
     - 88,549 cells at synthesis; 16 scan chains, the cfg_clk chain 348
       flops
   * - clock tree and repair
     - 616 s
     - core_clk's register mean 475.1 ps at SS before repair (placement
       estimates); 14 early gates padded; cap_clk 421.3 ps and cfg_clk
       361.0 ps after their pads; 1,199 hold buffers
   * - global route with repair, detailed route
     - 5,690 s for the route stage (detailed route 1 h 17 min, peak 35.1
       GB)
     - no overflow; setup +13.88 ps and hold +10.01 ps (flow); 288 and
       152 hold buffers; 0 violations, 685,365 um of wire
   * - fill, final report and GDS
     - 240 and 10 s
     -
   * - routed ECO
     - 1,763 s, one try
     - 97 port buffers, 44 hold buffers, one slow-edge net; cap_clk padded
       by 47.7 ps (383.3 ps extracted), core_clk 429.2 ps and cfg_clk
       353.3 ps left as they were; 12 clock leaves with pins over 57 ps at
       SS: five driven by a BUFx12f split (``clkbuf_2_1__f_u_pcs0/item_clk``,
       ``clkbuf_2_2__f_u_pcs0/pass_clk``, ``clkbuf_2_3__f_u_pcs0/pass_clk``,
       ``clkbuf_2_1__f_u_pcs1/item_clk``, ``clkbuf_2_1__f_u_pcs1/pass_clk``;
       5, 6, 9, 5 and 6 registers moved to ``eco_leaf_clkbuf_0`` to
       ``_4``), seven driven by an SRAM bank's clock gate (ICGx5) left as
       they are; 90 held nets near 69 new buffer nets released before
       routing; 0 violations; 93,599 held wires equal the routed database;
       685,729 um of wire
   * - threshold-voltage stage, final report and GDS
     - 1,481 s
     - 0 cells SLVT (setup at SS was 7.78 ps before); 88,365 cells to RVT;
       in the stage's own timing setup +10.15 ps at SS and hold +8.71 ps
       at FF after; standard-cell leakage at SS 1.112 to 0.282 mW; 0 swaps
       undone by the final check
   * - last master swaps, final report and GDS
     - 719 s
     - 0 cells swapped: no data pin over 315 ps at SS, and the mean
       insertion at SS within the stage's bound for every clock (core_clk
       428.9, cap_clk 431.7 of at most 436.0 ps; cfg_clk 353.4 of at most
       362.5 ps)
   * - record run (10 threads) beside the views and the layout's own checks
     - 42 min in all
     - see below

The flow to the final database took 3 h 19 min (13:22 to 16:41).

Record run of 75ff906
---------------------

Every check but ``clocks`` passed. ``clocks`` passed every measured item
and failed only the three pending rows of run r38a's slew miss, which had
nothing left under them:

.. code-block:: text

   FAIL  clocks       27 of 30 items passed, 883 s
           fail pending/slew/func/TT: nothing fails under the pending row barite_srch:clocks:slew/func/TT: remove the row
           fail pending/slew/shift/TT: nothing fails under the pending row barite_srch:clocks:slew/shift/TT: remove the row
           fail pending/slew/capture/TT: nothing fails under the pending row barite_srch:clocks:slew/capture/TT: remove the row
   SIGNOFF FAIL barite_srch (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rows left signoff/pending in 7085f33.

Record run of 7085f33
---------------------

``make signoff`` of 7085f33 on the same build (started 17:25, every stage's
inputs unchanged), ``signoff run --record`` at 10 threads beside the views
and the layout's own checks, 44 min in all:

.. code-block:: text

   PASS  clocks       27 of 27 items passed
           slew/func/TT: 57.882 ps (at most 60), u_pcs0/pass_shift[2]$_DFF_P_/CLK; 0 of 17630 pins over
           port_skew/func/SS/core_clk: 0.0087655 ns (at most 0.05), u_result/res_valid$_SDFFE_PN0P_/CLK
   SIGNOFF PASS barite_srch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=88549 cell_area_um2=14154 wire_length_um=6.8571e+05 power_mw=50.419 setup_slack_ns=0.009868 hold_slack_ns=0.009701

The slew at TT is 57.9 ps in shift and capture too. Worst paths
(scripts/worst_paths.py on the run's timing reports): setup +9.9 ps at SS,
res_ready to u_result/res_data[21]; hold +9.7 ps at FF,
u_snap/write_data[88] to u_snap/write_data[70]. Power at the workload
50.42 mW (clock 5.19, sequential 5.25, combinational 8.89, macros 31.09
mW, an estimate; leakage 1.32 mW); IR drop 1.16% VDD (8.14 mV), 1.12% VSS
(7.84 mV). runs/signoff.csv is this run's record (commit 74b5dfa).

Own checks
----------

Of the RTL, beside the stages' checks: pulse count 8 passed, reset,
reset split, cfg reset and cfg reset split passed. Of the final database:

.. code-block:: text

   func     slow  core_clk  registers  15619  insertion  428.9 ps  min  390.5  max  468.5  skew  78.1 ps
   func     slow  cap_clk   registers   1640  insertion  431.7 ps  min  419.5  max  443.8  skew  24.2 ps
   func     slow  cfg_clk   registers    350  insertion  353.4 ps  min  342.4  max  360.8  skew  18.4 ps
   func     fast  core_clk  registers  15619  insertion  256.9 ps  min  233.7  max  283.5  skew  49.8 ps
   vt_share: SLVT 0.0% of 93506 cells, within 32%
   scan_en: 17947 scan enables, latest 1553.4 ps, budget 8014.9 ps
   scan shift: 16 passed, 0 failed
   pulse count: 8 passed, 0 failed
   stdcell_leakage_cut_pct 79.9 min 40 PASS (TT 23.63 uW, release 1.1 117.78 uW)

Standard-cell leakage at SS 280.56 uW and at FF 14.93 uW. ``make
floorplan-check`` passed (the cfg chain 348 flops). core_clk's registers
spread over the same 78.1 ps as in r38a: the split leaves were not its
latest or earliest registers. The layout picture (runs/layout.png, ``make
layout-units``) and the integration constraints (``make views-sdc-renew``)
come from this build.

Release run
-----------

``make release`` at 74b5dfa on the same build (14 threads, 18:12 to 18:51,
39 min), held to this run's committed record:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS barite_srch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check that the record run passed passed again, and ``record``
compared this run's figures with runs/signoff.csv.
