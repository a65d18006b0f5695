Reset synchronizers per domain: routing, the ECO, the threshold-voltage stage and sign-off
==========================================================================================

Run ``r27b`` takes the RTL with the per-domain reset synchronizers (design
review row 29) from the tree stage of run r27a (runs/r27a.rst, variant F,
the flow's ``CTS_SKEW_REPAIR=1``) to the final database, and runs the
sign-off record run, the views and the own checks on it. It is one ``make
signoff`` of commit f72a643 in the build folder of run r27a, started at
19:08 and stopped by hand at the release run (see below). Synthesis,
floorplan, placement and the tree stage were taken as built in run r27a,
since the hash of each stage's inputs equalled its stamp; every later
stage ran here. No stage was built from a clean checkout in this run.

Build
-----

At the flow's pinned thread counts (10 up to the GDS, 8 for the ECO, 4
for the threshold-voltage stage):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, global and detailed placement (run r27a)
     - 163, 109, 409 and 329 s
     - 88,470 cells at synthesis
   * - clock tree and repair (run r27a)
     - 472 s
     - 941 hold buffers
   * - global and detailed route
     - 5,477 s (global route with repair 914 s, detailed route 4,550 s at
       a peak of 34.9 GB)
     - setup +4.19 ps and hold +10.01 ps at global route (flow); 0
       violations at the end, 679,351 um of wire
   * - fill, final report and GDS
     - 259 and 12 s
     -
   * - routed ECO
     - 6,287 s, two tries
     - 0 violations at the end of the second; 93,602 held wires equal
       the routed database
   * - threshold-voltage stage, final report and GDS
     - 2,216 s
     - 88,039 cells RVT, 0 swaps undone by the final check

The ECO's first try left five M2 shorts, each between a held wire and a
net that the ECO had changed (four new port nets and the cap_clk root):

.. code-block:: text

   net13099 and dfe_q_6__port, u_regs/_0059_ and axi_araddr_7__port,
   u_regs/_0607_ and axi_araddr_5__port, cap_root and u_front/_0520_,
   clknet_4_13__leaf_u_snap/arm[1].read_clk and dfe_q_3__port

flow/eco_tries.sh added the ten nets to the build's release list, and the
second try, a new run of the whole ECO with those nets routed again, ended
clean:

.. code-block:: text

   eco: core_clk mean insertion 405.6 ps extracted, 29.8 ps added by its port buffer and 1 pads (target 420)
   eco: cap_clk mean insertion 372.6 ps extracted, 44.9 ps added by its port buffer and 2 pads (target 420)
   eco: cfg_clk mean insertion 342.4 ps extracted, 0.0 ps added by its port buffer and 0 pads (target 350)
   eco: 194 port registers, 0 took a clock buffer of their own (guard 40.0 ps)
   [INFO RSZ-0046] Found 23 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 17 hold buffers.
   eco: 231 nets changed, 93602 wires held, 240 nets with 1619 guides to route
   eco: detailed routing left 0 violations
   eco: 93602 held wires equal the routed database

With each root's arrival read for its own clock, the ECO now pads core_clk
and cap_clk toward their targets (release-2.0 had added no pad). The
threshold-voltage stage, in its own timing with both corners in one
session:

.. code-block:: text

   vt: before LVT 228573 RVT 0 SLVT 0
   vt: before leakage slow 1.1095 mW
   vt: before func_slow setup -11.79 ps hold 11.21 ps
   vt: before func_fast setup 249.48 ps hold 2.43 ps
   vt: before capture_slow setup -13.07 ps hold 11.21 ps
   vt: after LVT 140534 RVT 88039 SLVT 0
   vt: after leakage slow 0.2840 mW
   vt: after func_slow setup -11.01 ps hold 32.66 ps
   vt: after func_fast setup 250.15 ps hold 8.24 ps
   vt: after capture_slow setup -12.46 ps hold 32.66 ps
   vt: 0 swaps undone by the final check

(the counts include fill and tap cells). The ECO's database missed setup
at SS before the stage began; the stage keeps each mode at its slack
before the swap where that is below its margin, so it neither mended nor
worsened the miss.

The record run
--------------

``signoff run signoff/barite_srch.toml -j 10 --out build/signoff/full
--record`` on the final database (build/vt/results), in func, shift and
capture at SS, TT and FF, beside the views and the own checks:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 43 s
   PASS  placement    4 of 4 items passed, 47 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 260 s
   PASS  bench        18 of 18 items passed, 348 s
   PASS  crossings    15 of 15 items passed, 380 s
   PASS  parasitics   3 of 3 items passed, 400 s
   PASS  electrical   19 of 19 items passed, 400 s
   PASS  corners      14 of 14 items passed, 405 s
   FAIL  slack        64 of 66 items passed, 405 s
           fail setup/func/SS: -0.013766 ns (at least 0), res_ready to u_result/res_data[40]$_DFFE_PP_/D; 48 of 36803 endpoints miss, by 0.2163 ns in all
           fail setup/capture/SS: -0.013766 ns (at least 0), res_ready to u_result/res_data[40]$_DFFE_PP_/D; 48 of 36804 endpoints miss, by 0.2163 ns in all
   PASS  macros       11 of 11 items passed, 416 s
   PASS  lvs          7 of 7 items passed, 419 s
   PASS  rtl          6 of 6 items passed, 433 s
   PASS  exceptions   3 of 3 items passed, 1623 s
   PASS  constrained  26 of 26 items passed, 1624 s
   PASS  clocks       27 of 27 items passed, 1625 s
   PASS  sdc          32 of 32 items passed, 1625 s
   PASS  coverage     3 of 3 items passed, 1676 s
   PASS  routing      5 of 5 items passed, 2150 s
   PASS  drc          3 of 3 items passed, 2756 s
   PASS  gatesim      24 of 24 items passed, 2830 s
   PASS  mutants      2 of 2 items passed, 2983 s
   PASS  power        5 of 5 items passed, 3240 s
   PASS  ir           2 of 2 items passed, 3400 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_passes_start_ns=73121 bench_pass_interval_cycles=8192 bench_replay_latency_cycles=5 bench_workload_end_ns=1.2323e+05 synth_cells=88460 die_area_um2=59880 core_area_um2=59611 cell_area_um2=14132 wire_length_um=6.7956e+05 power_mw=50.246 period_ns=1 setup_slack_ns=-0.013766 hold_slack_ns=0.008863 timed_endpoints=1.2873e+05 exceptions=25 excepted_endpoints=4027 max_delays_ns=6
   SIGNOFF FAIL barite_srch (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Only ``slack`` failed: setup at SS in func and capture, 48 endpoints, all
of them u_result's output registers behind the input res_ready. The
figures went to runs/signoff.csv.

Worst paths
-----------

From the record run's path reports (``python3 scripts/worst_paths.py
build/signoff/full --lines 0``):

.. code-block:: text

   setup func SS: -13.8 ps, res_ready to u_result/res_data[40]$_DFFE_PP_
   hold func SS: +32.7 ps, u_pcs0/bank_wdata[9]$_DFF_P_ to u_pcs0/bank_wdata[27]$_DFF_P_
   setup func FF: +237.6 ps, res_ready to u_result/res_data[40]$_DFFE_PP_
   hold func FF: +8.9 ps, u_snap/write_data[162]$_DFF_P_ to u_snap/write_data[160]$_DFF_P_
   setup shift SS: +178.7 ps, core_rst_n to u_snap/bank[1].we$_DFFE_PP_
   hold shift SS: +32.7 ps, u_pcs0/bank_wdata[9]$_DFF_P_ to u_pcs0/bank_wdata[27]$_DFF_P_
   setup shift FF: +563.4 ps, core_rst_n to u_snap/bank[4].we$_DFFE_PP_
   hold shift FF: +8.9 ps, u_snap/write_data[162]$_DFF_P_ to u_snap/write_data[160]$_DFF_P_
   setup capture SS: -13.8 ps, res_ready to u_result/res_data[40]$_DFFE_PP_
   hold capture SS: +32.7 ps, u_pcs0/bank_wdata[9]$_DFF_P_ to u_pcs0/bank_wdata[27]$_DFF_P_
   setup capture FF: +237.6 ps, res_ready to u_result/res_data[40]$_DFFE_PP_
   hold capture FF: +8.9 ps, u_snap/write_data[162]$_DFF_P_ to u_snap/write_data[160]$_DFF_P_

The setup miss is the path that was also the worst in release-2.0 (+3.5
ps there): res_ready's input budget is counted from the port's reference
register, u_replay0/stage_window[16], whose clock arrives at 466.0 ps at
SS, while u_result/res_data[40] is clocked at 414.7 ps, 51 ps earlier (a
probe outside the flow on the ECO's database, with the vt stage's timing
set-up, func at SS: -11.8 ps there). Between them
the path holds two HB4xp67 hold cells (76.2 and 106.5 ps at SS, the second
behind a BUFx2 with a fanout of 20 and a 75 ps edge) and a BUFx5 with a
fanout of 65 (78.0 ps, 129 ps edge): the hold delay that the input's
budget asks for at FF is paid again at SS. The ECO's root pads moved
core_clk's tree later by 29.8 ps as a whole, which leaves this path's
clock difference as it was, so the miss comes from the tree and the
repairs of this build, not from the pads.

A probe outside the flow on the final database (both corners loaded, the
flow's constraints, on-chip variation as in the vt stage) gave the 108
combinational cells on the failing paths, hold cells left out, their SLVT
twins: setup at SS in func went from -14.24 to +10.20 ps, with the worst
hold at FF unchanged at +8.24 ps. The threshold-voltage stage of this run
did not do that; run r27c (runs/r27c.rst) ran the stage again with such a
step first.

Own checks
----------

Each ran in the invocation beside the record run
(build/signoff/parts/PART.log). ``make clock-report`` (func; capture gave
the same core_clk and cap_clk lines):

.. code-block:: text

   func     slow  core_clk  registers  15619  insertion  434.5 ps  min  386.6  max  468.9  skew  82.3 ps  (latest u_corr1/g_lane[12].u_lane/g_word[5].chips[19]$_DFF_P_)
   FAIL func slow core_clk: skew 82.3 ps over 80 ps
   func     slow  cap_clk   registers   1640  insertion  425.6 ps  min  397.9  max  443.5  skew  45.6 ps  (latest u_fifo/entry[393]$_DFF_P_)
   func     slow  cfg_clk   registers    348  insertion  342.3 ps  min  332.5  max  346.0  skew  13.5 ps  (latest u_regs/pass_freq0[29]$_SDFFE_PN0P_)
   func     fast  core_clk  registers  15619  insertion  259.9 ps  min  227.7  max  291.7  skew  64.0 ps  (latest u_sched/event_toggle[1]$_SDFF_PN0_)
   func     fast  cap_clk   registers   1640  insertion  257.7 ps  min  236.1  max  273.9  skew  37.8 ps  (latest u_front/sum[12]$_DFF_P_)
   func     fast  cfg_clk   registers    348  insertion  201.1 ps  min  193.8  max  208.3  skew  14.5 ps  (latest u_regs/aw_addr[5]$_DFF_P_)
   func     slow  core_clk and cfg_clk  pairs   425  offset   0 ps  skew 125.3 ps  (u_regs/cmd_toggle$_SDFFE_PN0P_ to u_sched/cmd_fresh$_SDFF_PP0_)
   func     slow  core_clk and cfg_clk  pairs   425  offset  90 ps  skew  48.1 ps  (u_regs/pass_freq0[30]$_SDFFE_PN0P_ to u_sched/queue_entry1[30]$_DFF_P_)
   func     fast  core_clk and cfg_clk  pairs   425  offset   0 ps  skew  87.9 ps  (u_regs/cmd_toggle$_SDFFE_PN0P_ to u_sched/cmd_fresh$_SDFF_PP0_)
   func     fast  core_clk and cfg_clk  pairs   425  offset  65 ps  skew  40.5 ps  (u_regs/cmd_code[0]$_SDFFCE_PN1P_ to u_sched/queue_entry1[101]$_DFF_P_)

The others:

.. code-block:: text

   scan_en: 17945 scan enables, latest 1419.3 ps (u_front/line_q[8][1]$_DFF_P_/SE), synchronizers from 63.9 ps, budget 8013.9 ps
   scan_enable_delay: met
   vt_share: SLVT 0.0% of 93392 cells, within 32%
   PASS scan chains            16 chains, core_root 13 x 1201-1205, cfg_root 1 x 346-346, cap_root 2 x 817-823
   check_floorplan: placed.odb, 0 misses
   pulse count: 8 passed, 0 failed
   RESET_X PASS
   RESET_SPLIT PASS (135 jobs on 4 cores in 237 s)
   scan shift: 16 passed, 0 failed
   pulse count: 8 passed, 0 failed          (pulse-count-netlist, on build/vt/results/6_final.v)
   stdcell_leakage_cut_pct 79.8 min 40 PASS (TT 23.82 uW, release 1.1 117.78 uW)
   views: constraints/integration differs from build/closure/views; make views-sdc-renew copies the new files

``clock-report`` failed: core_clk's registers spread over 82.3 ps at SS
(386.6 to 468.9 ps, limit 80), the latest behind u_corr1's gated chip
registers. At FF they spread over 64.0 ps. The three insertions are within
the specification's 5%: core_clk 434.5, cap_clk 425.6 (release-2.0: 388.4)
and cfg_clk 342.3 ps. The scan and pulse-count simulations on the final
netlist passed in place this time (release-2.0's failed there for want of
RVT flop models). The other floorplan lines (utilization 51.4% of the L,
pin sides, macro orientation and the rest) passed as in run r27a.

The release run was not made: make signoff had started it when it was
stopped by hand (its part log ends there), since with ``slack`` failing
it could not pass and it would have held the machine for an hour.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless noted)
     - Release 2.0 (run release-2.0)
     - This run
   * - Setup, worst at SS
     - +3.5 ps
     - -13.8 ps (48 endpoints)
   * - Hold, worst at FF
     - +7.7 ps
     - +8.9 ps
   * - Power at the workload, TT (``power_mw``)
     - 50.32 mW
     - 50.25 mW
   * - Cell area (``cell_area_um2``)
     - 14,179 um2
     - 14,132 um2 (limit 14,298)
   * - Wire length
     - 687,889 um
     - 679,564 um
   * - Cells at synthesis (``synth_cells``)
     - 88,472
     - 88,460
   * - core_clk skew at SS (``make clock-report``, limit 80 ps)
     - 108.2 ps
     - 82.3 ps
   * - cap_clk insertion at SS (420 ps +-5%)
     - 388.4 ps
     - 425.6 ps
   * - Standard-cell leakage at TT (``make leakage``)
     - 23.75 uW
     - 23.82 uW
   * - Cells RVT (vt stage, fill and taps included)
     - 88,597
     - 88,039

Not checked
-----------

- No stage of this run was built from a clean checkout; synthesis to the
  tree stage are run r27a's, taken by their stamps.
- The release run was not made.
- The SRAMs' power and every path that touches them are estimates on the
  macros' typical views; the SRAMs have no layout in the GDS.
- The two THRESHOLD1 cases of design review rows 18 and 19 and the
  reference write during a pass (rows 24 and 27) are not in the locked
  bench and were not simulated.
