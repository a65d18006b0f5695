Trial D: leaves split at global route and chains restitched, routed
===================================================================

Trial D is the flow of commit e3e0692 from trial B's placement, whose inputs
that commit leaves unchanged (``make gds`` took synthesis, floorplan and
placement from their stamps). It adds two changes to trial B: the scan
chains restitched by clock leaf before hold repair (runs/scan_restitch.rst)
and the second leaf split at global route (runs/clock_branches.rst, trial
C). It ran to GDS at 10 threads, then through the whole sign-off run, the
clock report, ``make vt-share`` and ``make scan-enable``. It is a trial,
not a clean rebuild, since placement came from trial B's build.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - clock tree and repair
     - 11 min
     - 2.4 GB
     - 7 leaves split, 5,877 scan hops across leaves down to 1,945, 5,294
       hold buffers at 1,574 endpoints, setup +58.2 ps, hold +10.0 ps
   * - global route and repair
     - 16 min
     - 3.2 GB
     - no overflow, 278 slew buffers, 126 hold buffers, 15 leaves split and
       68 hold buffers after them, setup +16.6 ps, hold +9.5 ps, TT clock
       slew estimate 52.1 ps (none over 60 ps)
   * - detailed route
     - 73 min
     - 35.9 GB
     - 24,234 violations after the first pass, 0 at the end
   * - final report and GDS
     - 5 min
     -
     - 93,132 placed cells, 45.3% utilization

.. code-block:: text

   PASS  routing      5 of 5 items passed
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row barite_srch:electrical: remove the row
   OPEN  slack        63 of 66 items passed
           fail hold/shift/SS: -0.033312 ns (at least 0), dfe_i[5] to u_front/in_i[5]$_DFF_P_/D; 26 of 53676 endpoints miss
   FAIL  clocks       27 of 28 items passed
           fail pending/*: nothing fails under the pending row barite_srch:clocks: remove the row
   FAIL  rtl          7 of 8 items passed
           fail pending/*: nothing fails under the pending row barite_srch:rtl: remove the row
   FAIL  record       16 of 19 items passed
           fail hold_slack_ns: -0.033312, recorded as -0.003753 (within 0.02)
           fail setup_slack_ns: 0.010865, recorded as 0.051926 (within 0.02)
           fail wire_length_um: 6.4381e+05, recorded as 6.9102e+05 (within 1.38e+04)
   SIGNOFF FAIL barite_srch (not signed off): 23 passed; failed: rtl, clocks, electrical, record; open: slack

Three of rebuild1's four open checks now pass: clock slew, data slew and the
register equivalence. They fail only on their pending rows, which are
removed. The record check compares with rebuild1's figures: setup lost 41 ps
and hold moved to the shift misses below, and the wire is 47,000 um shorter.

.. list-table::
   :header-rows: 1

   * - Figure
     - rebuild1
     - Trial D
   * - clock slew at TT (sign-off)
     - 104 ps, 121 pins over 60 ps
     - 47.3 ps
   * - data slew (sign-off ``electrical``)
     - up to 341 ps at FF, 29 pins over 320 ps
     - passed
   * - registers proved (sign-off ``rtl``)
     - 366 of 17,308 not proved
     - passed, 6 of 53,299 compare points on random cycles
   * - core_clk skew, SS / FF (``make clock-report``)
     - 86.5 / 75.1 ps
     - 62.2 / 52.7 ps
   * - insertion at SS, core / cap / cfg
     - 407.8 / 423.1 / 348.1 ps
     - 422.4 / 443.7 / 349.9 ps
   * - worst setup (sign-off)
     - +51.9 ps
     - +10.9 ps, func SS
   * - worst hold (sign-off)
     - -3.8 ps at FF, bank write data
     - -33.3 ps at SS, shift, DFE inputs (26 endpoints)
   * - placed cells
     - 95,008
     - 93,132
   * - wire length
     - 691,020 um
     - 643,810 um
   * - power, IR drop
     - 89.4 mW, 0.83%
     - 89.0 mW, 1.23%

Worst paths of the sign-off run, by mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Start
     - End
     - Slack (ps)
   * - func SS setup
     - u_regs/cmd_code[1]
     - u_sched/ref_data[21]
     - +10.9
   * - func SS hold
     - u_corr1/g_lane[10].u_lane/g_word[3].chips[12]
     - u_corr0/g_lane[6].u_lane/g_word[2].chips[4]
     - +18.8
   * - func FF setup
     - res_ready
     - u_result/res_data[29]
     - +298.2
   * - func FF hold
     - u_corr1/g_lane[10].u_lane/g_word[3].chips[12]
     - u_corr0/g_lane[6].u_lane/g_word[2].chips[4]
     - +0.7
   * - capture SS setup / hold
     - u_regs/cmd_code[1] / as func
     - u_sched/ref_data[21] / as func
     - +35.0 / +18.8
   * - capture FF setup / hold
     - as func
     - as func
     - +298.2 / +0.7
   * - shift SS setup
     - core_rst_n
     - u_snap/write_data[0][22]
     - +213.3
   * - shift SS hold
     - dfe_i[5]
     - u_front/in_i[5]
     - -33.3
   * - shift FF setup
     - core_rst_n
     - u_snap/write_data[0][22]
     - +520.1
   * - shift FF hold
     - dfe_i[5]
     - u_front/in_i[5]
     - -29.1

Hold in shift at the DFE inputs
-------------------------------

In shift, the DFE inputs are budgeted against scan_clk, with their external
delay counted from the clock arrival at a core register, and they are
captured by u_front's registers through the capture controller's scan leg.

.. code-block:: text

   0.4455 ^ u_corr1/g_lane[1].u_lane/g_word[0].chips[13]$_DFF_P_/CLK   (reference, core tree)
   0.5675 v u_front/in_i[5]$_DFF_P_/D                                  (data, six buffers)
   0.1472 ^ u_cap_occ/u_scan_and/Y (AND2x2_ASAP7_75t_L)   16.7 fF, 113.7 ps slew
   0.2171 ^ u_cap_occ/u_root_or/Y (OR2x6_ASAP7_75t_L)
   0.4320 ^ u_cap_occ/cap_clk_pad_09881/Y                 (eighth pad)
   0.5825 ^ u_front/in_i[5]$_DFF_P_/CLK
   -0.0333  slack (VIOLATED)

Two causes add up. The flow's constraints (constraints/flow.sdc) budget the
DFE, result and AXI4-Lite inputs against their functional clocks only, so
repair never sees the shift budget of these inputs against scan_clk, and the
ECO, which reads the same constraints, found none of these endpoints. And
the capture tree reaches u_front 137 ps after the core reference in shift:
the capture controller's scan AND gate drives 16.7 fF to its OR gate (55 ps
and 70 ps, against 33 ps and 27 ps in the core controller), and the capture
tree is 23.7 ps over its insertion target (below). The shift budgets of
the functional ports are now in the flow's constraints (constraints/flow.sdc),
so that hold is repaired against them after the tree and at global route.
That change has not been routed.

In an OpenROAD session on trial D's final database with its extraction and
constraints/flow.sdc, adding those budgets to the flow's constraints
(``set_input_delay`` against scan_clk at the same reference pin, maximum
4,000 ps and minimum 0, with ``-add_delay``) shows the same endpoints:
u_front/in_i[5] at -33.08 ps, then in_i[6], in_q[10], in_q[11] and in_i[7].
That session was not part of the flow.

cap_clk insertion
-----------------

``make clock-report`` fails on cap_clk's insertion, 443.7 ps at SS against
420 ps within 5%. At the tree it was padded to 458.5 ps against a target of
457 ps, set from the 37.4 ps shortfall of the second route. Trial D's routed
mean fell only 14.8 ps below its estimate at the tree (core_clk 37.1 ps and
cfg_clk 8.6 ps, as before), so the target is now 435 ps
(flow/post_cts_repair.tcl). This is not yet routed.

Own checks
----------

.. code-block:: text

   capture  slow  core_clk  registers  15331  insertion  422.4 ps  min  392.5  max  454.8  skew  62.2 ps
   func     slow  cap_clk   registers   1640  insertion  443.7 ps  min  435.8  max  452.4  skew  16.7 ps
   FAIL func slow cap_clk: insertion 443.7 ps against 420 ps
   func     slow  cfg_clk   registers    334  insertion  349.9 ps  min  341.4  max  355.8  skew  14.4 ps
   func     slow  core_clk and cfg_clk  pairs   429  offset  90 ps  skew  29.1 ps
   vt_share: SLVT 0.0% of 93006 cells, within 32%
   scan_en: 17557 scan enables, latest 1073.5 ps, budget 8019.4 ps
   scan_enable_delay: met

Scan shift, the pulse count on the final netlist and the layout pictures
were not run on trial D.
