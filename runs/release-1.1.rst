Release 1.1: one clean make signoff-eco1, the record run and the release run
==========================================================================

Run ``release-1.1``: ``make signoff-eco1 RECORD=1`` on a fresh clone of
commit 8a1d3a1, with an empty build folder and an empty stamp set, in one
invocation; 276 minutes (4 h 36 min) on 15 cores. It built release 1.0's
database from synthesis to its routed ECO, ran release 1.0's sign-off run
beside the ECO of release 1.1, then the ECO's sign-off run with
``--record`` beside the ECO's views and own checks, and ended with
``signoff-eco1: every part passed`` and exit 0. The release run followed
in a run of its own, in the same clone brought to commit 6633ff9, which
holds the record run's runs/signoff.csv and changes nothing else that a
stage or the sign-off run reads (one make recipe line, see below).

Release 1.0's database
----------------------

The same flow and thread counts as run release-1.0 (8 up to placement, 10
for the clock tree, routing and sign-off, 8 for the ECO):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, global and detailed placement
     - 142, 190, 454 and 315 s
     -
   * - clock tree and repair
     - 685 s
     -
   * - global and detailed route
     - 5,264 s
     - 0 violations at the end
   * - fill, final report and GDS
     - 356 and 15 s
     -
   * - routed ECO of release 1.0
     - 2,335 s, one try
     - 18 violations after the first pass, 0 at the end; 93,750 held
       wires equal the routed database

The build started with flow/eco_release_pins.txt, the pin that release
1.0's first ECO try stops on, so its first try was release 1.0's second;
the 25-minute try that stopped with DRT-1231 in run release-1.0 was not
repeated (2,335 s against 3,991 s).

Release 1.0's sign-off run went beside the ECO's routing, at 6 threads:

.. code-block:: text

   SIGNOFF PASS barite_srch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_passes_start_ns=73111 bench_pass_interval_cycles=8192 bench_replay_latency_cycles=5 bench_workload_end_ns=1.2322e+05 synth_cells=87894 die_area_um2=59880 core_area_um2=59611 cell_area_um2=14274 wire_length_um=6.4534e+05 power_mw=88.986 period_ns=1 setup_slack_ns=0.008948 hold_slack_ns=0.005271 timed_endpoints=1.2629e+05 exceptions=25 excepted_endpoints=10107 max_delays_ns=6

make handed the invocation's ``RECORD=1`` down to this run too, so it ran
with ``--record`` (``record`` N/A: ``17 figures were written to
runs/signoff.csv, not compared``). The 17 figures it wrote are those of the
committed release-1.0 rows, digit for digit: git showed no change to
runs/signoff.csv after it. So release 1.0's database was rebuilt with
release-1.0's figures, but this run is not the record comparison that a
run without ``--record`` would have made. Commit 6633ff9 gives release
1.0's run ``RECORD=`` and ``RELEASE=`` in ``signoff-eco1``; no run has used
that line yet.

The ECO
-------

``make eco1`` in the same invocation: the patched copy (1 s), its
synthesis (149 s, beside release 1.0's flow), the cone comparison (24 s)
and the routed ECO (2,989 s, beside release 1.0's sign-off run). Its
report (build/eco1/eco1.txt) equals run eco1d's line for line in every
count:

.. code-block:: text

   leaf clknet_leaf_1_cfg_root launch setup slack 98.9 ps (not used)
   fanout buffers 25
   added registers 16
   added cells 480
   reconnected endpoints 52
   removed cells 337
   clock wire blockages 156750
   clock u_regs/threshold1_value\[0\]$_SDFFE_PN0P_ on clknet_leaf_0_cfg_root beside u_regs/threshold_value\[2\]$_SDFFE_PN0P_
   scan: 16 registers ahead of u_regs/threshold_value\[2\]$_SDFFE_PN0P_
   nets open to repair 820
   start cells resized by repair_design and restored 0
   repair buffers 13
   start cells resized by repair_timing and restored 0
   setup buffers 0
   start cells resized by hold repair and restored 0
   hold buffers 22
   cells new to the database 531
   held nets routed again 804
   held clock nets routed again 0
   eco: 974 nets changed, 92343 wires held, 1625 nets with 79264 guides to route
   [INFO DRT-0199]   Number of violations = 1382.
   [INFO DRT-0199]   Number of violations = 131.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 0.
   eco: detailed routing left 0 violations
   eco: 92343 held wires equal the routed database

(one of the 16 ``clock`` lines shown; all 16 registers are on
``clknet_leaf_0_cfg_root``).

The record run
--------------

``signoff run signoff/barite_srch_eco1.toml -j 10 --out build/signoff/eco1
--record`` on the ECO's database, in func, shift and capture at SS, TT and
FF, 63 minutes beside the views and own checks:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 412 s
           note: placement: frozen.except allows 337 changes
           note: clock_tree: frozen.except allows 16 changes
   PASS  equiv        6 of 6 items passed, 264 s
   PASS  electrical   19 of 19 items passed, 531 s
   PASS  slack        66 of 66 items passed, 553 s
   PASS  clocks       27 of 27 items passed, 2269 s
   PASS  rtl          7 of 7 items passed, 2558 s
   PASS  routing      5 of 5 items passed, 3208 s
   PASS  drc          3 of 3 items passed, 3717 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS barite_srch_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_passes_start_ns=73121 bench_pass_interval_cycles=8192 bench_replay_latency_cycles=5 bench_workload_end_ns=1.2323e+05 synth_cells=88040 die_area_um2=59880 core_area_um2=59611 cell_area_um2=14298 wire_length_um=6.5449e+05 power_mw=89.012 period_ns=1 setup_slack_ns=0.010807 hold_slack_ns=0.003651 timed_endpoints=1.264e+05 exceptions=25 excepted_endpoints=10171 max_delays_ns=6

(a selection of its lines; every other check passed too, and the log is
build/signoff/eco1_parts/eco1-signoff-run.log). Its runs/signoff.csv rows
of ``barite_srch_eco1`` are committed as that run wrote them (commit
6633ff9).

The release run
---------------

``make eco1-signoff-run RELEASE=1 ECO1_SIGNOFF_THREADS=14`` (``signoff
run signoff/barite_srch_eco1.toml -j 14 --out build/signoff/eco1
--release``) on the same database, in the clone brought to commit 6633ff9;
every stage and the ECO answered ``inputs unchanged``, and nothing was
rebuilt. 51 minutes:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 308 s
           note: placement: frozen.except allows 337 changes
           note: clock_tree: frozen.except allows 16 changes
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS barite_srch_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: bench_passes_start_ns=73121 bench_pass_interval_cycles=8192 bench_replay_latency_cycles=5 bench_workload_end_ns=1.2323e+05 synth_cells=88040 die_area_um2=59880 core_area_um2=59611 cell_area_um2=14298 wire_length_um=6.5449e+05 power_mw=89.012 period_ns=1 setup_slack_ns=0.010807 hold_slack_ns=0.003651 timed_endpoints=1.264e+05 exceptions=25 excepted_endpoints=10171 max_delays_ns=6

Release 1.1 is signed off at these figures. The run's --out folder is the
record run's, which it emptied first; the record run's lines are in its
log under build/signoff/eco1_parts.

Worst paths
-----------

The worst setup and hold path of each mode at SS and FF, from the release
run's path reports (``python3 scripts/worst_paths.py build/signoff/eco1
--lines 2``; the first two and last two lines of each path):

.. code-block:: text

   setup func SS: +10.8 ps, u_regs/cmd_code[1]$_SDFFCE_PN1P_ to u_sched/ref_data[18]$_DFFE_PP_
                                     0.0000    0.0000   clock cfg_clk (rise edge)
                                     0.0900    0.0900   clock source latency
          ...
            1    0.6254    0.0094    0.0210    1.3260 ^ hold11148/Y (BUFx2_ASAP7_75t_L)
                           0.0094    0.0000    1.3261 ^ u_sched/ref_data[18]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   hold func SS: +19.5 ps, u_corr1/position[9]$_DFFE_PP_ to u_corr1/g_lane[1].u_lane/g_word[0].chips[0]$_DFF_P_
                                     0.0000    0.0000   clock core_clk (rise edge)
                                     0.0000    0.0000   clock source latency
          ...
            6    4.4573    0.0589    0.0791    0.4767 v u_corr1/position[9]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                           0.0589    0.0002    0.4769 v u_corr1/g_lane[1].u_lane/g_word[0].chips[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   setup func FF: +286.2 ps, res_ready to u_result/res_data[29]$_DFFE_PP_
                                     0.0000    0.0000   clock core_clk (rise edge)
                                     0.0000    0.0000   clock source latency
          ...
            1    0.6679    0.0083    0.0145    0.9072 v u_result/_730_/Y (AO211x2_ASAP7_75t_L)
                           0.0083    0.0000    0.9072 v u_result/res_data[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   hold func FF: +3.7 ps, u_replay0/pass_freq[8]$_DFFE_PP_ to u_replay0/phase_step[8]$_SDFFCE_PN0P_
                                     0.0000    0.0000   clock core_clk (rise edge)
                                     0.0000    0.0000   clock source latency
          ...
            1    0.7106    0.0101    0.0072    0.2831 v u_replay0/_14735_/Y (OAI22x1_ASAP7_75t_L)
                           0.0101    0.0001    0.2832 v u_replay0/phase_step[8]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L)
   setup shift SS: +194.8 ps, core_rst_n to u_snap/write_data[0][22]$_DFFE_PP_
            2   19.4851    0.1331    0.0503    0.0516 ^ input206/Y (BUFx2_ASAP7_75t_L)
            7   16.9826    0.0801    0.0831    0.1348 ^ place9568/Y (BUFx3_ASAP7_75t_L)
          ...
            1    0.8678    0.0185    0.0317    0.7888 v u_snap/_6327_/Y (AO21x1_ASAP7_75t_L)
                           0.0185    0.0001    0.7889 v u_snap/write_data[0][22]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   hold shift SS: +17.5 ps, scan_in[15] to u_fifo/entry[1][71]$_DFFE_PP_
                                     0.0000    0.0000   clock scan_clk (rise edge)
                                     0.0000    0.0000   clock source latency
          ...
            1   15.2017    0.0252    0.0561    0.5812 v wire15567/Y (BUFx12_ASAP7_75t_L)
                           0.0532    0.0140    0.5952 v u_fifo/entry[1][71]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
   setup shift FF: +504.6 ps, core_rst_n to u_snap/write_data[0][22]$_DFFE_PP_
            2   19.7774    0.0538    0.0169    0.0177 v input206/Y (BUFx2_ASAP7_75t_L)
            7   17.8190    0.0334    0.0542    0.0719 v place9568/Y (BUFx3_ASAP7_75t_L)
          ...
            1    0.9727    0.0116    0.0134    0.4834 ^ u_snap/_6327_/Y (AO21x1_ASAP7_75t_L)
                           0.0116    0.0001    0.4836 ^ u_snap/write_data[0][22]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   hold shift FF: +3.7 ps, u_replay0/pass_freq[8]$_DFFE_PP_ to u_replay0/phase_step[8]$_SDFFCE_PN0P_
                                     0.0000    0.0000   clock scan_clk (rise edge)
                                     0.0000    0.0000   clock source latency
          ...
            1    0.7106    0.0101    0.0072    0.3161 v u_replay0/_14735_/Y (OAI22x1_ASAP7_75t_L)
                           0.0101    0.0001    0.3162 v u_replay0/phase_step[8]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L)
   setup capture SS: +32.6 ps, u_regs/cmd_code[1]$_SDFFCE_PN1P_ to u_sched/ref_data[18]$_DFFE_PP_
                                     0.0000    0.0000   clock scan_clk (rise edge)
                                     0.0000    0.0000   clock source latency
          ...
            1    0.6254    0.0094    0.0210    1.3043 ^ hold11148/Y (BUFx2_ASAP7_75t_L)
                           0.0094    0.0000    1.3043 ^ u_sched/ref_data[18]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   hold capture SS: +19.5 ps, u_corr1/position[9]$_DFFE_PP_ to u_corr1/g_lane[1].u_lane/g_word[0].chips[0]$_DFF_P_
                                     0.0000    0.0000   clock core_clk (rise edge)
                                     0.0000    0.0000   clock source latency
          ...
            6    4.4573    0.0589    0.0791    0.4767 v u_corr1/position[9]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                           0.0589    0.0002    0.4769 v u_corr1/g_lane[1].u_lane/g_word[0].chips[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   setup capture FF: +286.2 ps, res_ready to u_result/res_data[29]$_DFFE_PP_
                                     0.0000    0.0000   clock core_clk (rise edge)
                                     0.0000    0.0000   clock source latency
          ...
            1    0.6679    0.0083    0.0145    0.9072 v u_result/_730_/Y (AO211x2_ASAP7_75t_L)
                           0.0083    0.0000    0.9072 v u_result/res_data[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   hold capture FF: +3.7 ps, u_replay0/pass_freq[8]$_DFFE_PP_ to u_replay0/phase_step[8]$_SDFFCE_PN0P_
                                     0.0000    0.0000   clock core_clk (rise edge)
                                     0.0000    0.0000   clock source latency
          ...
            1    0.7106    0.0101    0.0072    0.2831 v u_replay0/_14735_/Y (OAI22x1_ASAP7_75t_L)
                           0.0101    0.0001    0.2832 v u_replay0/phase_step[8]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L)

Against release 1.0 (runs/release-1.0.rst): setup in func SS gained 1.9 ps
on the same cfg-to-core command path (+8.9 to +10.8 ps); capture SS setup
is unchanged (+32.6 ps); shift SS setup lost 1.7 ps (+196.5 to +194.8 ps)
and FF setup 0.3 ps (+286.5 to +286.2 ps), on paths that the ECO does not
touch. Hold at FF lost 1.6 ps (+5.3 to +3.7 ps), now on
``u_replay0/pass_freq[8]`` to ``u_replay0/phase_step[8]``, a held path
whose capture clock arrives later through two held core_clk trunk nets
that read more coupling capacitance from new wires beside them (runs/eco1d.rst,
worst paths). Hold at SS rose from +19.0 to +19.5 ps. The before-and-after
table of runs/eco1d.rst holds for this run figure for figure.

Own checks
----------

Each ran in the invocation beside the ECO's sign-off run
(``build/signoff/eco1_parts/PART.log``) and each passed:

.. code-block:: text

   func     slow  core_clk  registers  15331  insertion  423.5 ps  min  393.5  max  458.2  skew  64.7 ps  (latest u_pcs1/item_i[14]$_DFFE_PP_)
   func     slow  cap_clk   registers   1640  insertion  420.2 ps  min  412.8  max  428.5  skew  15.7 ps  (latest u_front/line_q[2][8]$_DFF_P_)
   func     slow  cfg_clk   registers    350  insertion  351.9 ps  min  342.1  max  358.7  skew  16.6 ps  (latest u_regs/threshold1_value[2]$_SDFFE_PN0P_)
   func     fast  core_clk  registers  15331  insertion  256.2 ps  min  236.6  max  290.1  skew  53.5 ps  (latest u_pcs1/item_i[14]$_DFFE_PP_)
   func     fast  cap_clk   registers   1640  insertion  246.1 ps  min  239.6  max  252.5  skew  12.9 ps  (latest u_front/line_q[2][8]$_DFF_P_)
   func     fast  cfg_clk   registers    350  insertion  209.0 ps  min  199.0  max  216.6  skew  17.5 ps  (latest u_regs/pass_start0[13]$_SDFFE_PN0P_)
   func     slow  core_clk and cfg_clk  pairs   429  offset  90 ps  skew  33.8 ps  (u_regs/threshold1_value[8]$_SDFFE_PN0P_ to u_pcs1/scan_threshold[8]$_DFFE_PP_)
   func     fast  core_clk and cfg_clk  pairs   429  offset  65 ps  skew  26.7 ps  (u_regs/threshold1_value[8]$_SDFFE_PN0P_ to u_pcs1/scan_threshold[8]$_DFFE_PP_)
   scan_en: 17573 scan enables, latest 1089.8 ps (u_corr1/g_lane[1].u_lane/g_word[4].chips[11]$_DFF_P_/SE), synchronizers from 68.8 ps, budget 8018.8 ps
   vt_share: SLVT 0.0% of 93315 cells, within 32%
   scan shift: 16 passed, 0 failed
   pulse count: 8 passed, 0 failed
   RESET_X PASS
   pulse count: 8 passed, 0 failed
   views: constraints/integration matches build/eco1/views

In order: ``make eco1-clock-report``, ``eco1-scan-enable``,
``eco1-vt-share``, ``eco1-scan-shift`` (all 16 chains at once, the cfg
chain with the 16 new flops), ``eco1-pulse-count-netlist`` (final
netlist), ``eco1-reset-x`` and ``eco1-pulse-count`` (patched RTL), and
``eco1-views`` (six Liberty models, each mode and corner in a session of
its own, the LEF and the integration constraints, which equal the
committed constraints/integration from run eco1d). The floorplan, the
macros and the pins are release 1.0's, which the ``frozen`` check holds.

Every figure of this run equals run eco1d's (runs/eco1d.rst): the same
cells, the same routes, the same sign-off figures and own-check lines.
