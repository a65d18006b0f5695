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

Detailed routing
----------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 13:32:17, elapsed time = 01:27:09, memory = 30895.69 (MB), peak = 34699.92 (MB)
   Design area 26921 um^2 45% utilization.
   route: 7228 s

Detailed routing ended with no violation at 10 threads (r20b: 1 h 42 min,
beside a CI run; 27,469 um2 with the macros). The final report and the GDS
followed (366 s and 15 s).

ECO, first try
--------------

.. code-block:: text

   eco: 0 nets and 0 clock leaves with slow edges
   eco: core_clk mean insertion 431.6 ps extracted, 23.3 ps added by its port buffer and 0 pads (target 420)
   eco: cap_clk mean insertion 388.7 ps extracted, 23.3 ps added by its port buffer and 0 pads (target 420)
   eco: cfg_clk mean insertion 343.6 ps extracted, 23.3 ps added by its port buffer and 0 pads (target 350)
   [INFO RSZ-0032] Inserted 18 hold buffers.
   eco: 239 nets changed, 94248 wires held, 240 nets with 1657 guides to route
   eco: detailed routing left 4 violations
   Error: eco.tcl, 220 eco: detailed routing left 4 violations (.../build/eco/reports/eco_route_drc.rpt)
   eco: try 1 failed, not on a pin without access point

The four violations were M2 shorts, each between a new port net of the ECO
and a held wire of the routed database: ``u_regs/_0648_`` and
``axi_wdata_4__port``, ``u_regs/_1777_`` and ``axi_wstrb_3__port``,
``u_regs/_1757_`` and ``axi_wstrb_0__port`` near the south edge's AXI pins,
and ``u_fifo/net10043`` and ``dfe_q_11__port``. A held wire is fixed for the
router, so the ECO's route could only go round it, and near these pins it
found no way. The stage's retries (flow/eco_tries.sh) served only pins
without access point, so the stage stopped after one try of 55 minutes.

Fix (commit d8a8e92): a try that ends with violations puts each net of its
violation report into the release list as ``net NAME``, and the next try
destroys those nets' wires before routing, so that they are routed again
from their guides with the ECO's nets; a try whose violations lie only on
nets already released ends the stage. The eight nets above also start the
release list of an empty build (flow/eco_release_pins.txt), so a build
that repeats r20c's routing releases them in its first try. The retry's
parsing was tried on the report of this try with a command that fails at
once: it added the eight nets, and the second try, with the same report,
stopped with ``eco: try 2 left violations on nets already released``.

ECO, second and third tries
---------------------------

The second try started with the eight nets in the release list:

.. code-block:: text

   eco: u_fifo/net10043 released, routed again along its 213 guides
   eco: u_regs/_0648_ released, routed again along its 9 guides
   eco: 239 nets changed, 94244 wires held, 244 nets with 1904 guides to route
   eco: detailed routing left 0 violations
   eco: 94244 held wires equal the routed database
   Error: eco.tcl, 226 can't read "::env(ECO_PORT_SKEW_GUARD)": no such variable

It routed clean, and then stopped on a line of the port-skew repair below,
which had been written into flow/eco.tcl while the try ran: OpenROAD reads
its script as it goes, so the try went on in the edited file from its old
position. Its database was not written. The third try, with the finished
script (commit f38891d), started at once.

Sign-off on the routed database
-------------------------------

Beside the ECO, ``signoff run signoff/barite_srch.toml --only
timing,power,placement,goals -D final=closure -j 4 --out
build/signoff/r20c`` judged the gds stage's database, before the ECO:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 37 s
   PASS  electrical   19 of 19 items passed, 709 s
   FAIL  slack        63 of 66 items passed, 713 s
           fail hold/func/FF: -0.006241 ns (at least 0), u_snap/write_data[10]$_DFF_P_/QN to u_snap/bank[3].u_sram/u_macro/wd_in[10]; 6 of 36779 endpoints miss, by 0.00988 ns in all
   FAIL  clocks       25 of 27 items passed, 1289 s
           fail port_skew/func/SS/core_clk: 0.051778 ns (at most 0.05), u_pcs0/rec_valid$_SDFF_PN0_/CLK at 0.4831, mean 0.4313; 1 of 68 port registers over
           fail port_skew/capture/SS/core_clk: 0.051778 ns (at most 0.05), u_pcs0/rec_valid$_SDFF_PN0_/CLK at 0.4831, mean 0.4313; 1 of 68 port registers over
   PASS  power        5 of 5 items passed, 1998 s
   ERROR goals        4 of 6 items passed, 0 s
   figures: die_area_um2=59880 core_area_um2=59611 cell_area_um2=14166 power_mw=51.582 period_ns=1 setup_slack_ns=0.02283 hold_slack_ns=-0.006241
   SIGNOFF FAIL barite_srch (not signed off): 8 passed; failed: slack, clocks, goals; not run: ...

The goals ``power_mw`` (51.6 mW, at most 83.0) and ``cell_area_um2``
(14,166 um2, at most 14,298) passed; the two goals on the bench's pass
interval and replay latency had no figure, since the bench was not run
(``--only``). Power by the report's groups: clock 5.11, sequential 5.55,
combinational 9.83, macro 31.09 mW (r20b: 5.13, 5.54, 9.91, 31.09), with
1.42 mW of leakage, most of it in the macros.

Worst path of each mode at SS and FF (``scripts/worst_paths.py``):

.. code-block:: text

   setup func SS: +28.4 ps, u_regs/cmd_code[1]$_SDFFCE_PN1P_ to u_sched/u_ref_gate/u_icg
   hold func SS: +12.7 ps, u_corr0/g_lane[9].u_lane/chip_i$_DFF_P_ to u_corr0/g_lane[9].u_lane/g_word[7].chips[13]$_DFF_P_
   setup func FF: +264.6 ps, res_ready to u_result/res_data[37]$_DFFE_PP_
   hold func FF: -6.2 ps, u_snap/write_data[10]$_DFF_P_ to u_snap/bank[3].u_sram/u_macro
   setup shift SS: +343.5 ps, core_rst_n to u_regs/axi_rdata[4]$_DFF_P_
   hold shift SS: +12.7 ps, u_corr0/g_lane[9].u_lane/chip_i$_DFF_P_ to u_corr0/g_lane[9].u_lane/g_word[7].chips[13]$_DFF_P_
   setup shift FF: +609.7 ps, cap_rst_n to u_snap/bank[6].we$_DFFE_PP_
   hold shift FF: -6.2 ps, u_snap/write_data[10]$_DFF_P_ to u_snap/bank[3].u_sram/u_macro
   setup capture SS: +22.8 ps, u_regs/cmd_code[1]$_SDFFCE_PN1P_ to u_sched/u_ref_gate/u_icg
   hold capture SS: +12.7 ps, u_corr0/g_lane[9].u_lane/chip_i$_DFF_P_ to u_corr0/g_lane[9].u_lane/g_word[7].chips[13]$_DFF_P_
   setup capture FF: +264.6 ps, res_ready to u_result/res_data[37]$_DFFE_PP_
   hold capture FF: -6.2 ps, u_snap/write_data[10]$_DFF_P_ to u_snap/bank[3].u_sram/u_macro

The hold misses are r20b's kind (bank write data at FF, before the ECO's
hold repair). The clock miss is new: u_pcs0/rec_valid, a port register of
the res interface, sits on a main-tree leaf of 44 sinks
(``clknet_leaf_54_core_root_regs``) and its clock came 51.8 ps after
core_clk's mean insertion at SS, over the 50 ps that sign-off allows a port
register. In r20b the same register stood at +47.4 ps and passed. Neither
the delay cells nor the gated trees touch that leaf; its sinks and wires
came out of a placement that the smaller hold repair left different.

Fix (commit f38891d, ECO stage): a port register whose clock arrives more
than 40 ps after its clock's mean insertion, by the ECO's extraction at SS,
takes a BUFx4f of its own fed from the net that feeds its leaf buffer, so it
keeps the leaf's depth without the leaf's load. Port registers are found as
the registers that a data input reaches or that reach a data output (scan,
test, reset and clock pins left out). A dry run of that rule on r20c's
routed database and extraction found core_clk's 68 port registers, as
sign-off does, with u_pcs0/rec_valid latest at 483.1 ps, sign-off's
figure. With the mean of all core_clk registers, as sign-off takes it
(431.6 ps by the ECO's extraction, 431.3 ps by sign-off), the dry run moved
only u_pcs0/rec_valid (+51.5 ps); the next latest port registers were
u_result/res_data[57] and [59] at +39.2 ps, under the 40 ps guard. The
earliest port register stood 31.1 ps before the mean. The third try of the
ECO:

.. code-block:: text

   eco: port register u_pcs0/rec_valid$_SDFF_PN0_ 51.5 ps after the core_clk mean of 431.6 ps, moved from clkbuf_leaf_54_core_root_regs to eco_port_clkbuf_0
   eco: 194 port registers, 1 took a clock buffer of their own (guard 40.0 ps)
   [INFO RSZ-0046] Found 24 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 20 hold buffers.
   eco: 245 nets changed, 94241 wires held, 250 nets with 2310 guides to route
   [INFO DRT-0199]   Number of violations = 0.
   eco: detailed routing left 0 violations
   eco: 94241 held wires equal the routed database

The third try routed clean, with every held wire equal to the routed
database. Its final report, GDS and the threshold-voltage stage were still
to run when this record was written.

Final database: threshold-voltage stage and sign-off
----------------------------------------------------

The third try's final report and GDS ended; the session that started them
then ended before the ECO stage wrote its stamp, so the next session ran
``make vt-only`` on the third try's results (43 min, 4 threads):

.. code-block:: text

   vt: 3787 clock network cells kept, 90226 candidates
   vt: before leakage slow 1.1112 mW
   vt: before func_slow setup 4.71 ps hold 23.16 ps
   vt: before func_fast setup 263.51 ps hold -0.18 ps
   vt: pass from 200 ps in batches of 20000: 82443 tried, 81239 kept, 1204 undone, 444 s
   vt: pass from 10 ps in batches of 100: 1872 tried, 341 kept, 1531 undone, 345 s
   vt: after LVT 140306 RVT 88597 SLVT 0
   vt: after leakage slow 0.2838 mW
   vt: after func_slow setup 4.85 ps hold 33.44 ps
   vt: after func_fast setup 262.26 ps hold 8.09 ps
   vt: after capture_slow setup 4.56 ps hold 33.44 ps
   vt: 0 swaps undone by the final check

(the stage's own timing, both corners in one session; capture_fast and the
shift lines left out). ``make leakage`` on build/vt/results/6_final.odb:

.. code-block:: text

   corner     stdcell_uW     macro_uW     total_uW
   TT              23.75      1289.00      1312.75
   SS             281.96      1289.00      1570.96
   FF              14.98      1289.00      1303.98
   stdcell_leakage_cut_pct 79.8 min 40 PASS (TT 23.75 uW, release 1.1 117.78 uW)

``signoff run signoff/barite_srch.toml --only
timing,clocks,power,placement,goals -j 4 --out build/signoff/r20c_vt`` on
the final database (38 min, beside the next build's routing):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 30 s
   PASS  parasitics   3 of 3 items passed, 701 s
   PASS  electrical   19 of 19 items passed, 702 s
   PASS  slack        66 of 66 items passed, 705 s
   PASS  corners      14 of 14 items passed, 705 s
   PASS  exceptions   3 of 3 items passed, 1498 s
   PASS  constrained  26 of 26 items passed, 1500 s
   PASS  clocks       27 of 27 items passed, 1500 s
   PASS  sdc          32 of 32 items passed, 1500 s
   ERROR goals        4 of 6 items passed, 0 s
   figures: die_area_um2=59880 core_area_um2=59611 cell_area_um2=14179 power_mw=50.316 period_ns=1 setup_slack_ns=0.003488 hold_slack_ns=0.007732 timed_endpoints=1.2871e+05 exceptions=25 excepted_endpoints=4071 max_delays_ns=6
   SIGNOFF FAIL barite_srch (not signed off): 10 passed; failed: goals; not run: lock, design, bench, ...

``goals`` failed only on the two bench figures, which ``--only`` leaves
unmeasured, as on the routed database; ``power_mw`` (50.3 mW) and
``cell_area_um2`` (14,179 um2) passed. The port-skew repair worked: core_clk's
latest port register at SS is now u_result/res_data[57] at 42.2 ps after
the mean (``0 of 68 port registers over``), and u_pcs0/rec_valid, the
latest at TT, stands 39.3 ps after it. Clock slew at TT was 58.6 ps against
60. Power by the report's groups: clock 5.10, sequential 5.25,
combinational 8.87, macro 31.09 mW, leakage 1.32 mW.

Worst path of each mode at SS and FF (``scripts/worst_paths.py
build/signoff/r20c_vt``):

.. code-block:: text

   setup func SS: +3.5 ps, res_ready to u_result/res_data[37]$_DFFE_PP_
   hold func SS: +33.4 ps, u_sched/ref_we[1]$_SDFF_PN0_ to u_snap/cap_reset_abort$_SDFF_PP0_
   setup func FF: +251.3 ps, res_ready to u_result/res_data[33]$_DFFE_PP_
   hold func FF: +7.7 ps, u_result/res_data[33]$_DFFE_PP_ to u_result/res_data[51]$_DFFE_PP_
   setup shift SS: +155.8 ps, cap_rst_n to u_snap/bank[6].row[7]$_DFFE_PP_
   hold shift SS: +33.4 ps, u_sched/ref_we[1]$_SDFF_PN0_ to u_snap/cap_reset_abort$_SDFF_PP0_
   setup shift FF: +542.6 ps, cap_rst_n to u_snap/bank[6].row[7]$_DFFE_PP_
   hold shift FF: +7.7 ps, u_result/res_data[33]$_DFFE_PP_ to u_result/res_data[51]$_DFFE_PP_
   setup capture SS: +3.5 ps, res_ready to u_result/res_data[37]$_DFFE_PP_
   hold capture SS: +33.4 ps, u_sched/ref_we[1]$_SDFF_PN0_ to u_snap/cap_reset_abort$_SDFF_PP0_
   setup capture FF: +251.3 ps, res_ready to u_result/res_data[33]$_DFFE_PP_
   hold capture FF: +7.7 ps, u_result/res_data[33]$_DFFE_PP_ to u_result/res_data[51]$_DFFE_PP_

Setup at SS fell from +22.8 ps on the routed database to +3.5 ps. The
worst path now runs from the input res_ready through three HB4xp67 hold
buffers (hold12321 and hold12322 from the tree stage, hold13015 from the
ECO) to u_result's output registers: the input's budget at FF asks for hold
delay that the same path then pays at SS. The threshold-voltage stage swaps a
cell only where the worst path through it keeps 10 ps of setup at SS, and
its final check holds setup at that margin or where it stood before, so
the paths that the ECO left under 10 ps kept their LVT cells (4.7 ps
before the stage, 4.9 ps after it by its own timing).

Not checked
-----------

- Sign-off judged the final database with ``--only
  timing,clocks,power,placement,goals``: function, equivalence, crossings,
  routing, DRC, LVS, IR drop and record did not run on r20c, nor did the
  views or the own checks other than the leakage script.
- The flow's own timing in the ECO and threshold-voltage stages reads the
  routed SPEF, in which a cloned gate's names carry an unescaped slash
  (``clone_1_u_pcs1/u_item_gate/u_icg``), so STA finds neither that
  instance nor its nets (STA-1648, STA-1650) and times them without
  parasitics. Sign-off extracts its own and is not affected; the flow's
  figures on that gate's registers are estimates.
