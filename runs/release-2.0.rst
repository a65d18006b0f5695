Release 2.0: one clean make signoff, the record run and the release run
======================================================================

Run ``release-2.0``: ``make signoff`` on a fresh clone of commit 39db5db,
with an empty build folder (a link to a new folder under /var/cache) and
the locked limits copied in, in one invocation from 22:03 to 05:11 on 15
cores (7 h 8 min). It built release 2.0 from synthesis to the final
database of the threshold-voltage stage, then ran the sign-off record run
(``--record``) beside the views and the own checks, and the release run
(``--release``) in a run of its own. Both sign-off runs gave SIGNOFF PASS; ``make signoff`` ended with ``signoff: failed: clock-report scan-shift pulse-count-netlist``, the three own checks below.

Build
-----

At the flow's pinned thread counts (10 up to the GDS, 8 for the ECO, 4
for the threshold-voltage stage):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, global and detailed placement
     - 204, 138, 528 and 437 s
     -
   * - clock tree and repair
     - 660 s
     -
   * - global and detailed route
     - 8,409 s
     - setup +6.42 ps and hold +10.01 ps at global route (flow); 0
       violations at the end
   * - fill, final report and GDS
     - 518 and 22 s
     -
   * - routed ECO
     - 3,810 s, one try
     - 0 violations at the end; 94,241 held wires equal the routed
       database
   * - threshold-voltage stage, final report and GDS
     - 2,944 s
     - 88,597 cells RVT, 0 swaps undone by the final check

Every figure of the build up to the ECO equals run r20c's
(runs/r20c.rst), whose synthesis and placement were r20b's: the same
flow, thread counts and inputs gave the same database. The ECO started
with flow/eco_release_pins.txt, which holds the pin of release 1.0's first
try and the nets of r20c's first-try shorts, so its one try was r20c's
third:

.. code-block:: text

   eco: core_clk mean insertion 431.6 ps extracted, 23.3 ps added by its port buffer and 0 pads (target 420)
   eco: cap_clk mean insertion 388.7 ps extracted, 23.3 ps added by its port buffer and 0 pads (target 420)
   eco: cfg_clk mean insertion 343.6 ps extracted, 23.3 ps added by its port buffer and 0 pads (target 350)
   eco: port register u_pcs0/rec_valid$_SDFF_PN0_ 51.5 ps after the core_clk mean of 431.6 ps, moved from clkbuf_leaf_54_core_root_regs to eco_port_clkbuf_0
   eco: 194 port registers, 1 took a clock buffer of their own (guard 40.0 ps)
   [INFO RSZ-0046] Found 24 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 20 hold buffers.
   eco: 245 nets changed, 94241 wires held, 250 nets with 2310 guides to route
   [INFO DRT-0199]   Number of violations = 199.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   eco: detailed routing left 0 violations
   eco: 94241 held wires equal the routed database

(102 ports took a port buffer, among them scan_en; see the clock report
below for what the three "23.3 ps added" lines hid). The
threshold-voltage stage:

.. code-block:: text

   vt: 3787 clock network cells kept, 90226 candidates
   vt: before leakage slow 1.1112 mW
   vt: before func_slow setup 4.71 ps hold 23.16 ps
   vt: before func_fast setup 263.51 ps hold -0.18 ps
   vt: after LVT 140306 RVT 88597 SLVT 0
   vt: after leakage slow 0.2838 mW
   vt: after func_slow setup 4.85 ps hold 33.44 ps
   vt: after func_fast setup 262.26 ps hold 8.09 ps
   vt: after capture_slow setup 4.56 ps hold 33.44 ps
   vt: 0 swaps undone by the final check

(its own timing, both corners in one session; the counts include fill and
tap cells).

The record run
--------------

``signoff run signoff/barite_srch.toml -j 10 --out build/signoff/full
--record`` on the final database, in func, shift and capture at SS, TT and
FF, beside the views and the own checks:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 76 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  placement    4 of 4 items passed, 89 s
   PASS  structure    7 of 7 items passed, 101 s
   PASS  grid         7 of 7 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 264 s
   PASS  bench        18 of 18 items passed, 371 s
   PASS  coverage     3 of 3 items passed, 372 s
   PASS  lvs          7 of 7 items passed, 602 s
   PASS  electrical   19 of 19 items passed, 855 s
   PASS  parasitics   3 of 3 items passed, 857 s
   PASS  corners      14 of 14 items passed, 862 s
   PASS  slack        66 of 66 items passed, 865 s
   PASS  rtl          6 of 6 items passed, 1594 s
   PASS  exceptions   3 of 3 items passed, 2298 s
   PASS  constrained  26 of 26 items passed, 2299 s
   PASS  clocks       27 of 27 items passed, 2299 s
   PASS  sdc          32 of 32 items passed, 2300 s
   PASS  crossings    15 of 15 items passed, 2350 s
   PASS  macros       11 of 11 items passed, 2430 s
   PASS  routing      5 of 5 items passed, 2850 s
   PASS  gatesim      24 of 24 items passed, 3576 s
   PASS  drc          3 of 3 items passed, 3769 s
   PASS  power        5 of 5 items passed, 3880 s
   PASS  mutants      2 of 2 items passed, 4070 s
   PASS  ir           2 of 2 items passed, 4124 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_passes_start_ns=73121 bench_pass_interval_cycles=8192 bench_replay_latency_cycles=5 bench_workload_end_ns=1.2323e+05 synth_cells=88472 die_area_um2=59880 core_area_um2=59611 cell_area_um2=14179 wire_length_um=6.8789e+05 power_mw=50.316 period_ns=1 setup_slack_ns=0.003488 hold_slack_ns=0.007732 timed_endpoints=1.2871e+05 exceptions=25 excepted_endpoints=4071 max_delays_ns=6
   SIGNOFF PASS barite_srch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run
---------------

``make signoff-run RECORD= RELEASE=1`` (``signoff run
signoff/barite_srch.toml -j 10 --out build/signoff/release --release``) on
the same database, after the record run, comparing with the
runs/signoff.csv that the record run had just written:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 55 s
   PASS  placement    4 of 4 items passed, 66 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  structure    7 of 7 items passed, 97 s
   PASS  grid         7 of 7 items passed, 121 s
   PASS  equiv        6 of 6 items passed, 330 s
   PASS  crossings    15 of 15 items passed, 461 s
   PASS  lvs          7 of 7 items passed, 570 s
   PASS  bench        18 of 18 items passed, 942 s
   PASS  coverage     3 of 3 items passed, 1210 s
   PASS  macros       11 of 11 items passed, 1404 s
   PASS  electrical   19 of 19 items passed, 1498 s
   PASS  parasitics   3 of 3 items passed, 1505 s
   PASS  corners      14 of 14 items passed, 1514 s
   PASS  slack        66 of 66 items passed, 1515 s
   PASS  routing      5 of 5 items passed, 2191 s
   PASS  exceptions   3 of 3 items passed, 2336 s
   PASS  constrained  26 of 26 items passed, 2337 s
   PASS  clocks       27 of 27 items passed, 2338 s
   PASS  sdc          32 of 32 items passed, 2338 s
   PASS  rtl          6 of 6 items passed, 2499 s
   PASS  power        5 of 5 items passed, 3314 s
   PASS  gatesim      24 of 24 items passed, 3586 s
   PASS  drc          3 of 3 items passed, 3595 s
   PASS  ir           2 of 2 items passed, 3688 s
   PASS  mutants      2 of 2 items passed, 3844 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_passes_start_ns=73121 bench_pass_interval_cycles=8192 bench_replay_latency_cycles=5 bench_workload_end_ns=1.2323e+05 synth_cells=88472 die_area_um2=59880 core_area_um2=59611 cell_area_um2=14179 wire_length_um=6.8789e+05 power_mw=50.316 period_ns=1 setup_slack_ns=0.003488 hold_slack_ns=0.007732 timed_endpoints=1.2871e+05 exceptions=25 excepted_endpoints=4071 max_delays_ns=6
   SIGNOFF PASS barite_srch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Worst paths
-----------

The worst setup and hold path of each mode at SS and FF, from the release
run's path reports (``python3 scripts/worst_paths.py build/signoff/release
--lines 0``):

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

The worst setup path at SS runs from the input res_ready through three
HB4xp67 hold cells (two from the tree stage's hold repair, one from the
ECO) to u_result's output registers: the input's budget at FF asks for the
hold delay that the same path then pays at SS. The threshold-voltage stage
swaps a cell only where the worst path through it keeps 10 ps of setup at
SS, so the cells of these paths stayed LVT.

Own checks
----------

Each ran in the invocation beside the record run
(build/signoff/parts/PART.log). In order: ``make clock-report`` (func;
capture gave the same lines), ``scan-enable``, ``vt-share``,
``floorplan-check`` (its scan-chain line; its other eight lines passed,
among them utilization 51.4% of the L, pin sides, macro orientation),
``pulse-count`` and ``reset-x`` on the RTL, ``leakage``, the line with
which ``scan-shift`` and ``pulse-count-netlist`` both stopped, and
``views`` (six Liberty models, each mode and corner in a session of its
own, 165 to 334 s each, the LEF and the integration constraints):

.. code-block:: text

   func     slow  core_clk  registers  15619  insertion  431.3 ps  min  383.8  max  492.0  skew 108.2 ps  (latest u_sched/cycle[20]$_DFF_P_)
   FAIL func slow core_clk: skew 108.2 ps over 80 ps
   func     slow  cap_clk   registers   1640  insertion  388.4 ps  min  375.2  max  404.4  skew  29.2 ps  (latest u_front/sum[4]$_DFF_P_)
   FAIL func slow cap_clk: insertion 388.4 ps against 420 ps
   func     slow  cfg_clk   registers    350  insertion  343.4 ps  min  336.5  max  347.9  skew  11.4 ps  (latest u_regs/pass_freq1[0]$_SDFFE_PN0P_)
   func     fast  core_clk  registers  15619  insertion  258.0 ps  min  226.9  max  313.3  skew  86.3 ps  (latest u_sched/cycle[20]$_DFF_P_)
   FAIL func fast core_clk: skew 86.3 ps over 80 ps
   func     fast  cap_clk   registers   1640  insertion  232.6 ps  min  218.9  max  251.7  skew  32.8 ps  (latest u_front/sum[4]$_DFF_P_)
   scan_en: 17935 scan enables, latest 1489.6 ps (u_corr1/g_lane[4].u_lane/g_word[2].chips[23]$_DFF_P_/SE), synchronizers from 82.4 ps, budget 8032.4 ps
   scan_enable_delay: met
   vt_share: SLVT 0.0% of 94013 cells, within 32%
   PASS scan chains            16 chains, core_root 13 x 1200-1205, cfg_root 1 x 346-346, cap_root 2 x 816-820
   check_floorplan: placed.odb, 0 misses
   pulse count: 8 passed, 0 failed
   RESET_X PASS
   stdcell_leakage_cut_pct 79.8 min 40 PASS (TT 23.75 uW, release 1.1 117.78 uW)
   no model for DFFASRHQNx1_ASAP7_75t_R with a delayed output, DFFHQNx1_ASAP7_75t_R with a delayed output, SDFHx1_ASAP7_75t_R with a delayed output
   views: constraints/integration differs from build/closure/views; make views-sdc-renew copies the new files

Three parts failed:

- ``clock-report``: core_clk's registers spread over 108.2 ps at SS and
  86.3 ps at FF, against the specification's 80 ps within a domain, and
  cap_clk's mean insertion is 388.4 ps against 420 ps +-5%. Causes (run
  r20d, runs/r20d.rst): one branch buffer of the register tree,
  ``clkbuf_2_0_0_core_root_regs``, drove 23 leaves over 100 x 80 um, and
  its western leaves came 51 to 61 ps after the mean; and the ECO read the
  roots' arrival as the pin's largest, which the shift leg's scan_en data
  path set once scan_en had a port buffer, so cap_clk, 31 ps short, took
  no pad. Sign-off's ``clocks`` (port-register skew and clock slew) and
  every setup and hold check passed on these trees.
- ``scan-shift`` and ``pulse-count-netlist``: both stopped before
  simulating, with ``no model for DFFASRHQNx1_ASAP7_75t_R with a delayed
  output, DFFHQNx1_ASAP7_75t_R with a delayed output, SDFHx1_ASAP7_75t_R
  with a delayed output``. The gate-level models wrap each flop so that
  its output has a short delay, and could do so only for LVT cells, whose
  names differ from the kit's RVT models; release 2.0's final netlist is
  the first with RVT flops. The chains were traced (16 chains, core 13 x
  1,200 to 1,205 flops, cap 2 x 816 and 820, cfg 1 x 346, 17,595 scan
  flops, all on chains). The models now rename the kit's flop models and
  wrap both flavours (scripts/gate_netlist.py, commit 8eec88a, after the
  release run). From a checkout with that change, with NETLIST set to
  this run's build/vt/results/6_final.v: ``make scan-shift`` gave ``scan
  shift: 16 passed, 0 failed`` (16 chains at once, 1,269 cycles, 684 s),
  ``make pulse-count-netlist`` gave ``pulse count: 8 passed, 0 failed``,
  and their bad-input cases fail as they must: ``make scan-shift-fail`` (chain 3 forked by a moved
  scan input and a scan enable of chain 9 tied low: ``scan shift: 14
  passed, 2 failed``; chain 4 bridged to chain 5's ones: ``scan shift: 15
  passed, 1 failed``) and
  ``make pulse-count-netlist-fail`` (scan_en moved while scan_clk is high:
  ``PULSE FAIL mode capture``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run release-1.1)
     - Release 2.0 (this run)
   * - Power at the workload, TT (``power_mw``)
     - 89.0 mW
     - 50.3 mW (limit 83.0)
   * - clock, sequential, combinational, macro (power groups)
     - 10.0, 13.2, 9.4, 56.3 mW
     - 5.10, 5.25, 8.87, 31.09 mW
   * - Standard-cell leakage at TT (``make leakage``)
     - 117.8 uW
     - 23.75 uW, -79.8% (target -40%); SS 281.96, FF 14.98 uW
   * - Cell area (``cell_area_um2``)
     - 14,298 um2
     - 14,179 um2 (limit 14,298)
   * - Cells at synthesis
     - 88,040
     - 88,472
   * - Setup, worst of all modes at SS
     - +10.8 ps
     - +3.5 ps
   * - Hold, worst of all modes at FF
     - +3.7 ps
     - +7.7 ps
   * - Static IR drop, VDD and VSS
     - 1.25% and 0.96% (release 1.0)
     - 0.55% and 0.55%
   * - core_clk skew at SS (``make clock-report``, limit 80 ps)
     - 64.7 ps
     - 108.2 ps (failed)
   * - cap_clk insertion at SS (420 ps +-5%)
     - 420.2 ps
     - 388.4 ps (failed)
   * - Scan enables, latest after the pin
     - 1,089.8 ps (17,573)
     - 1,489.6 ps (17,935)
   * - Cells RVT, SLVT
     - 0, 0
     - 88,597 of 94,013, 0
   * - Wire length (sign-off)
     - 654,490 um
     - 687,889 um

Not checked
-----------

- The SRAMs' power and every path that touches them are estimates on the
  macros' typical views; the SRAMs have no layout in the GDS.
- The two THRESHOLD1 cases of design review rows 18 and 19 and the
  reference write during a pass (rows 24 and 27) are not in the locked
  bench and were not simulated.
- The skew fix of run r20d and the ECO's corrected root measure were not in
  this run; no build with them has been routed.
