Release 1.0: one clean make signoff, the record run and the release run
=======================================================================

Run ``release-1.0``: ``make signoff RECORD=1 RELEASE=1`` on a fresh clone of
commit 51ecf6f, with an empty build folder and an empty stamp set, in one
invocation. Threads: 8 up to placement, 10 for the clock tree, routing and
the sign-off run, 8 for the ECO. It built synthesis to GDS, the routed ECO,
the hand-off views and the own checks. Its sign-off part stopped at once
with

.. code-block:: text

   signoff run signoff/barite_srch.toml -j 10 --out build/signoff/full --record --release
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

since the sign-off command takes a release's figures against
runs/signoff.csv and will not write that file in the same run. Two
sign-off runs followed on the same build, without rebuilding anything:
``signoff run signoff/barite_srch.toml -j 10 --out build/signoff/full
--record`` (the record run), whose runs/signoff.csv is committed as that
run wrote it, and then ``signoff run signoff/barite_srch.toml -j 10 --out
build/signoff/release --release`` (the release run) against it.
``make signoff-run`` now refuses the two settings together (commit after
51ecf6f); no stage of the flow changed.

Flow to GDS
-----------

Every database up to global route equals rebuild2's in the figures that the
logs give (the flow is the same, at the same thread counts).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, global and detailed placement
     - 194, 234, 600 and 398 s
     - 600 s for global placement beside a CI run at 5 threads
   * - clock tree and repair
     - 680 s, peak 2.4 GB
     - scan hops across leaves 5,877 to 1,945, 5,380 hold buffers at 1,576
       endpoints, setup +58.2 ps, hold +10.0 ps
   * - global route and repair
     - 14.7 min, peak 3.2 GB
     - no overflow, 156 slew misses repaired, 127 hold buffers, 16 leaves
       split and 68 hold buffers after them, setup +11.6 ps, hold +9.8 ps
   * - detailed route
     - 84.3 min at 10 threads, peak 35.1 GB
     - 24,399 violations after the first pass, 0 at the end
   * - fill, final report and GDS
     - 298 and 17 s
     -
   * - routed ECO
     - 3,991 s in all, two tries at 8 threads
     - see below

The routed ECO
--------------

.. code-block:: text

   eco: 1 nets and 0 clock leaves with slow edges
   eco: core_clk mean insertion 423.2 ps extracted, 0.0 ps added by its port buffer and 0 pads (target 420)
   eco: cap_clk mean insertion 420.2 ps extracted, 0.0 ps added by its port buffer and 0 pads (target 420)
   eco: cfg_clk mean insertion 349.3 ps extracted, 0.0 ps added by its port buffer and 0 pads (target 350)
   [INFO RSZ-0046] Found 13 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11 hold buffers.
   eco: 24 nets changed, 93751 wires held, 24 nets with 173 guides to route
   eco: try 1 stopped on u_regs/pass_start1\[8\]$_SDFFE_PN0P_/SE without access point; its net is routed again in the next try
   eco: net9515 on u_regs/pass_start1\[8\]$_SDFFE_PN0P_/SE released, routed again along its 84 guides
   eco: 24 nets changed, 93750 wires held, 25 nets with 257 guides to route
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 0.
   eco: detailed routing left 0 violations
   eco: 93750 held wires equal the routed database

With the pad rule of commit f91bcdf, cfg_clk, 0.7 ps short of its target,
takes no pad, and the cfg-to-core paths keep the margin that rebuild2's ECO
took from them. The first try stopped on the same held pin as in rebuild2
(runs/eco.rst), and the second, with that net released, routed clean.

The record run
--------------

``signoff run signoff/barite_srch.toml -j 10 --out build/signoff/full
--record`` on the ECO's database, in func, shift and capture at SS, TT and
FF, 52 minutes:

.. code-block:: text

   SIGNOFF PASS barite_srch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_passes_start_ns=73111 bench_pass_interval_cycles=8192 bench_replay_latency_cycles=5 bench_workload_end_ns=1.2322e+05 synth_cells=87894 die_area_um2=59880 core_area_um2=59611 cell_area_um2=14274 wire_length_um=6.4534e+05 power_mw=88.986 period_ns=1 setup_slack_ns=0.008948 hold_slack_ns=0.005271 timed_endpoints=1.2629e+05 exceptions=25 excepted_endpoints=10107 max_delays_ns=6

``record`` is not applicable in the run that writes runs/signoff.csv; the
release run below compares with it. ``lock`` passed: the clone's parent
folder holds the locked limits.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure (sign-off's own line)
   * - slack
     - 66 of 66; setup +8.9 ps (func SS), hold +5.3 ps (func FF, a scan
       hop in u_snap)
   * - clocks
     - 27 of 27; clock slew 46.8 ps at TT (limit 60); port registers within
       12.6 ps of the core_clk mean at SS (limit 50)
   * - electrical
     - 19 of 19; data slew 298.9 ps at FF (limit 320), capacitance 14.3 fF
       (limit 23.0)
   * - rtl
     - 7 of 7; 17,318 of 17,324 registers' next states proved, 107 of 107
       outputs, 0 differences in 64 random runs of 20,000 cycles
   * - routing, drc, lvs
     - 0 violations, 0 opens, 0 shorts; 258 deck rules run
   * - power, ir
     - 89.0 mW at the workload (TT), 1.25% VDD and 0.96% VSS static drop
   * - mutants, coverage
     - 30 of 30 and 20 of 20 control mutants caught; lines 99.7%, branches
       99.6%
   * - bench, gatesim
     - 12 bench runs on the RTL, and on the synthesized and final netlists
       from four initial states each

Worst paths
-----------

The worst setup and hold path of each mode at SS and FF, from the record
run's path reports (``python3 scripts/worst_paths.py build/signoff/full
--lines 2``; the first two and last two lines of each path):

.. code-block:: text

   setup func SS: +8.9 ps, u_regs/cmd_code[1]$_SDFFCE_PN1P_ to u_sched/ref_data[18]$_DFFE_PP_
                                     0.0000    0.0000   clock cfg_clk (rise edge)
                                     0.0900    0.0900   clock source latency
          ...
            1    0.6253    0.0094    0.0210    1.3263 ^ hold11148/Y (BUFx2_ASAP7_75t_L)
                           0.0094    0.0000    1.3263 ^ u_sched/ref_data[18]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   hold func SS: +19.0 ps, u_corr1/position[9]$_DFFE_PP_ to u_corr1/g_lane[1].u_lane/g_word[0].chips[0]$_DFF_P_
                                     0.0000    0.0000   clock core_clk (rise edge)
                                     0.0000    0.0000   clock source latency
          ...
            6    4.4573    0.0589    0.0791    0.4762 v u_corr1/position[9]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                           0.0589    0.0002    0.4764 v u_corr1/g_lane[1].u_lane/g_word[0].chips[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   setup func FF: +286.5 ps, res_ready to u_result/res_data[29]$_DFFE_PP_
                                     0.0000    0.0000   clock core_clk (rise edge)
                                     0.0000    0.0000   clock source latency
          ...
            1    0.6679    0.0083    0.0145    0.9067 v u_result/_730_/Y (AO211x2_ASAP7_75t_L)
                           0.0083    0.0000    0.9067 v u_result/res_data[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   hold func FF: +5.3 ps, u_snap/rd_data[109]$_DFFE_PP_ to u_snap/rd_data[187]$_DFFE_PP_
                                     0.0000    0.0000   clock core_clk (rise edge)
                                     0.0000    0.0000   clock source latency
          ...
            2    1.5999    0.0159    0.0307    0.2603 v u_snap/rd_data[109]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                           0.0159    0.0002    0.2605 v u_snap/rd_data[187]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
   setup shift SS: +196.5 ps, core_rst_n to u_snap/write_data[0][22]$_DFFE_PP_
            2   19.1392    0.1299    0.0494    0.0507 ^ input206/Y (BUFx2_ASAP7_75t_L)
            7   16.9992    0.0802    0.0823    0.1331 ^ place9568/Y (BUFx3_ASAP7_75t_L)
          ...
            1    0.8678    0.0185    0.0317    0.7870 v u_snap/_6327_/Y (AO21x1_ASAP7_75t_L)
                           0.0185    0.0001    0.7871 v u_snap/write_data[0][22]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   hold shift SS: +16.6 ps, scan_in[15] to u_fifo/entry[1][71]$_DFFE_PP_
                                     0.0000    0.0000   clock scan_clk (rise edge)
                                     0.0000    0.0000   clock source latency
          ...
            1   15.2017    0.0252    0.0561    0.5782 v wire15567/Y (BUFx12_ASAP7_75t_L)
                           0.0532    0.0140    0.5923 v u_fifo/entry[1][71]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
   setup shift FF: +505.3 ps, core_rst_n to u_snap/write_data[0][22]$_DFFE_PP_
            2   19.4315    0.0528    0.0169    0.0177 v input206/Y (BUFx2_ASAP7_75t_L)
            7   17.8356    0.0333    0.0535    0.0712 v place9568/Y (BUFx3_ASAP7_75t_L)
          ...
            1    0.9727    0.0116    0.0134    0.4827 ^ u_snap/_6327_/Y (AO21x1_ASAP7_75t_L)
                           0.0116    0.0001    0.4828 ^ u_snap/write_data[0][22]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   hold shift FF: +5.3 ps, u_snap/rd_data[109]$_DFFE_PP_ to u_snap/rd_data[187]$_DFFE_PP_
                                     0.0000    0.0000   clock scan_clk (rise edge)
                                     0.0000    0.0000   clock source latency
          ...
            2    1.5999    0.0159    0.0307    0.2916 v u_snap/rd_data[109]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                           0.0159    0.0002    0.2918 v u_snap/rd_data[187]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
   setup capture SS: +32.6 ps, u_regs/cmd_code[1]$_SDFFCE_PN1P_ to u_sched/ref_data[18]$_DFFE_PP_
                                     0.0000    0.0000   clock scan_clk (rise edge)
                                     0.0000    0.0000   clock source latency
          ...
            1    0.6253    0.0094    0.0210    1.3026 ^ hold11148/Y (BUFx2_ASAP7_75t_L)
                           0.0094    0.0000    1.3026 ^ u_sched/ref_data[18]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   hold capture SS: +19.0 ps, u_corr1/position[9]$_DFFE_PP_ to u_corr1/g_lane[1].u_lane/g_word[0].chips[0]$_DFF_P_
                                     0.0000    0.0000   clock core_clk (rise edge)
                                     0.0000    0.0000   clock source latency
          ...
            6    4.4573    0.0589    0.0791    0.4762 v u_corr1/position[9]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                           0.0589    0.0002    0.4764 v u_corr1/g_lane[1].u_lane/g_word[0].chips[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   setup capture FF: +286.5 ps, res_ready to u_result/res_data[29]$_DFFE_PP_
                                     0.0000    0.0000   clock core_clk (rise edge)
                                     0.0000    0.0000   clock source latency
          ...
            1    0.6679    0.0083    0.0145    0.9067 v u_result/_730_/Y (AO211x2_ASAP7_75t_L)
                           0.0083    0.0000    0.9067 v u_result/res_data[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   hold capture FF: +5.3 ps, u_snap/rd_data[109]$_DFFE_PP_ to u_snap/rd_data[187]$_DFFE_PP_
                                     0.0000    0.0000   clock core_clk (rise edge)
                                     0.0000    0.0000   clock source latency
          ...
            2    1.5999    0.0159    0.0307    0.2603 v u_snap/rd_data[109]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                           0.0159    0.0002    0.2605 v u_snap/rd_data[187]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)

The shift-mode worst setup path starts at core_rst_n, whose budget is a
maximum delay of one core period from the pin; in func and capture the
worst setup path is the cfg-to-core command path of rebuild2, now +8.9 ps
at SS. The worst hold paths are scan hops between neighbouring flops.

Own checks
----------

Each ran in ``make signoff`` beside the sign-off part, on the ECO's
database or its netlist (``build/signoff/parts/PART.log``), and each passed:

.. code-block:: text

   func     slow  core_clk  registers  15331  insertion  423.2 ps  min  393.6  max  458.6  skew  65.0 ps  (latest u_pcs1/item_i[14]$_DFFE_PP_)
   func     slow  cap_clk   registers   1640  insertion  420.2 ps  min  412.8  max  428.5  skew  15.7 ps  (latest u_front/line_q[2][8]$_DFF_P_)
   func     slow  cfg_clk   registers    334  insertion  349.3 ps  min  340.5  max  355.7  skew  15.2 ps  (latest u_regs/pass_start0[13]$_SDFFE_PN0P_)
   func     fast  core_clk  registers  15331  insertion  255.9 ps  min  236.6  max  290.3  skew  53.7 ps  (latest u_pcs1/item_i[14]$_DFFE_PP_)
   func     fast  cap_clk   registers   1640  insertion  246.1 ps  min  239.6  max  252.5  skew  12.9 ps  (latest u_front/line_q[2][8]$_DFF_P_)
   func     fast  cfg_clk   registers    334  insertion  207.7 ps  min  198.2  max  215.1  skew  17.0 ps  (latest u_regs/pass_start0[13]$_SDFFE_PN0P_)
   func     slow  core_clk and cfg_clk  pairs   429  offset  90 ps  skew  28.6 ps  (u_regs/threshold_value[15]$_SDFFE_PN0P_ to u_pcs1/scan_threshold[15]$_DFFE_PP_)
   func     fast  core_clk and cfg_clk  pairs   429  offset  45 ps  skew  30.4 ps  (u_regs/threshold_value[8]$_SDFFE_PN0P_ to u_pcs0/scan_threshold[8]$_DFFE_PP_)
   scan_en: 17557 scan enables, latest 1090.7 ps (u_corr1/g_lane[1].u_lane/g_word[4].chips[11]$_DFF_P_/SE), synchronizers from 69.8 ps, budget 8019.8 ps
   vt_share: SLVT 0.0% of 93122 cells, within 32%
   PASS utilization            51.6% of the L (85157 cells 13202, taps 114, macros 12640 um2; 53% at the floorplan target, 70% limit)
   PASS macro orientation      10 macros in R0, MY, MX or R180 with pins on a channel and clk at its open end
   PASS pin sides              240 pins: DFE on the notch, result, AXI, clocks and resets south, test west
   check_floorplan: placed.odb, 0 misses
   scan shift: 16 passed, 0 failed
   pulse count: 8 passed, 0 failed
   pulse count: 8 passed, 0 failed
   RESET_X PASS

The two pulse-count lines are the RTL and then the final netlist. Capture mode gives the same insertion and skew as func (``make
clock-report``, capture lines in its log). The floorplan check reads the
placed database, before the tree; the other checks read the ECO's.

Views
-----

``make views`` built every view from the ECO's database: six Liberty models
(func, shift and capture at SS and FF, 81 to 155 s each in a session of its
own), the LEF (242 pins, 1,277 obstruction shapes), the netlists, SPEF, GDS
and the three integration constraint files. Its port-arc comparison
(``flow/views/compare.py``) is in runs/views.rst. The integration
constraints that it wrote differ from the committed ones only in their
reference pins, and were committed from this run.

The release run
---------------

``signoff run signoff/barite_srch.toml -j 12 --out build/signoff/release
--release`` on the same database, in the clone brought to the commit that
holds the record run's runs/signoff.csv (only run records and that file
changed), 41 minutes:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS barite_srch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_passes_start_ns=73111 bench_pass_interval_cycles=8192 bench_replay_latency_cycles=5 bench_workload_end_ns=1.2322e+05 synth_cells=87894 die_area_um2=59880 core_area_um2=59611 cell_area_um2=14274 wire_length_um=6.4534e+05 power_mw=88.986 period_ns=1 setup_slack_ns=0.008948 hold_slack_ns=0.005271 timed_endpoints=1.2629e+05 exceptions=25 excepted_endpoints=10107 max_delays_ns=6

Release 1.0 is signed off at these figures. What stays open is listed in
the README (Open items).
