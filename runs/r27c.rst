Setup at SS mended by SLVT in the threshold-voltage stage
=========================================================

Run ``r27c`` runs the threshold-voltage stage again on run r27b's ECO
database (runs/r27b.rst), with a first step that gives the cells of the
paths that miss setup at SS their SLVT twins, and then the sign-off
record run, the views and the own checks on the new final database.
Everything before the stage is r27b's.

The stage ran as ``make vt-only`` at its 4 threads in a second checkout
with the same flow files, on a copy of r27b's ECO results, beside r27b's
record run (2,586 s); its results and stamp were then copied into this
build, where ``make vt`` found every stage's inputs unchanged. The record
run and the own checks ran from this checkout.

The SLVT step
-------------

Each combinational cell on a setup path below 5 ps at SS (func, shift and
capture) takes its SLVT twin, which has the kit's same footprint and pins,
so no wire changes. Hold cells, registers, clock gates and the clock
network are left out, and a swap that leaves the cell with less hold slack
than the 5 ps margin (or than before, where that was lower) is undone. On
r27b's ECO database, in the stage's own timing (both corners in one
session):

.. code-block:: text

   vt: ECO func_slow setup -11.79 ps hold 11.21 ps
   vt: ECO func_fast setup 249.48 ps hold 2.43 ps
   vt: ECO capture_slow setup -13.07 ps hold 11.21 ps
   vt: SLVT round 1: 130 cells on setup paths below 5 ps at SS, 130 swapped, 0 undone for hold
   vt: 130 cells SLVT
   vt: before func_slow setup 36.50 ps hold 11.21 ps
   vt: before func_fast setup 263.70 ps hold 2.43 ps
   vt: before capture_slow setup 35.22 ps hold 11.21 ps
   vt: before leakage slow 1.1175 mW

The 130 cells are the output multiplexers of u_result (63 AND2x2 and 63
AO211x2), its NOR2x1 and BUFx5 on res_ready's decode, and res_ready's port
buffer and input buffer: every endpoint below 5 ps was one of u_result's
output registers. The RVT passes
then ran as in r27b, held to 10 ps of setup:

.. code-block:: text

   vt: after LVT 140329 RVT 88114 SLVT 130
   vt: after leakage slow 0.2904 mW
   vt: after leakage fast 0.0158 mW
   vt: after func_slow setup 10.20 ps hold 27.40 ps
   vt: after func_fast setup 259.79 ps hold 8.25 ps
   vt: after shift_slow setup 178.71 ps hold 27.40 ps
   vt: after shift_fast setup 579.74 ps hold 8.25 ps
   vt: after capture_slow setup 10.20 ps hold 27.40 ps
   vt: after capture_fast setup 259.79 ps hold 8.25 ps
   vt: 0 swaps undone by the final check

(the counts include fill and tap cells; r27b: 88,039 RVT, leakage at SS
0.2840 mW).

The record run
--------------

``make signoff-run RECORD=1 SIGNOFF_OUT=build/signoff/r27c`` (``signoff
run signoff/barite_srch.toml -j 10 --out build/signoff/r27c --record``) on
the final database, with signoff/pending empty. A first start, with r27b's
two slack rows still pending, was stopped 10 minutes in: its ``slack``
check found nothing failing under them and asked for their removal.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 52 s
   PASS  placement    4 of 4 items passed, 54 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  grid         7 of 7 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 223 s
   PASS  coverage     3 of 3 items passed, 364 s
   PASS  lvs          7 of 7 items passed, 384 s
   PASS  crossings    15 of 15 items passed, 423 s
   PASS  bench        18 of 18 items passed, 619 s
   PASS  macros       11 of 11 items passed, 940 s
   PASS  parasitics   3 of 3 items passed, 1033 s
   PASS  electrical   19 of 19 items passed, 1033 s
   PASS  slack        66 of 66 items passed, 1037 s
   PASS  corners      14 of 14 items passed, 1037 s
   PASS  rtl          6 of 6 items passed, 1346 s
   PASS  constrained  26 of 26 items passed, 1692 s
   PASS  clocks       27 of 27 items passed, 1692 s
   PASS  exceptions   3 of 3 items passed, 1692 s
   PASS  sdc          32 of 32 items passed, 1693 s
   PASS  routing      5 of 5 items passed, 2538 s
   PASS  power        5 of 5 items passed, 2570 s
   PASS  gatesim      24 of 24 items passed, 2571 s
   PASS  drc          3 of 3 items passed, 2620 s
   PASS  ir           2 of 2 items passed, 2721 s
   PASS  mutants      2 of 2 items passed, 2807 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_passes_start_ns=73121 bench_pass_interval_cycles=8192 bench_replay_latency_cycles=5 bench_workload_end_ns=1.2323e+05 synth_cells=88460 die_area_um2=59880 core_area_um2=59611 cell_area_um2=14132 wire_length_um=6.7956e+05 power_mw=50.243 period_ns=1 setup_slack_ns=0.008972 hold_slack_ns=0.008873 timed_endpoints=1.2873e+05 exceptions=25 excepted_endpoints=4027 max_delays_ns=6
   SIGNOFF PASS barite_srch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths
-----------

From the record run's path reports (``python3 scripts/worst_paths.py
build/signoff/r27c --lines 0``):

.. code-block:: text

   setup func SS: +9.0 ps, res_ready to u_result/res_data[8]$_DFFE_PP_
   hold func SS: +27.4 ps, u_snap/write_data[161]$_DFF_P_ to u_corr1/g_lane[5].u_lane/g_word[2].chips[23]$_DFF_P_
   setup func FF: +247.6 ps, res_ready to u_result/res_data[40]$_DFFE_PP_
   hold func FF: +8.9 ps, u_snap/write_data[162]$_DFF_P_ to u_snap/write_data[160]$_DFF_P_
   setup shift SS: +178.7 ps, core_rst_n to u_snap/bank[1].we$_DFFE_PP_
   hold shift SS: +27.4 ps, u_snap/write_data[161]$_DFF_P_ to u_corr1/g_lane[5].u_lane/g_word[2].chips[23]$_DFF_P_
   setup shift FF: +563.4 ps, core_rst_n to u_snap/bank[4].we$_DFFE_PP_
   hold shift FF: +8.9 ps, u_snap/write_data[162]$_DFF_P_ to u_snap/write_data[160]$_DFF_P_
   setup capture SS: +9.0 ps, res_ready to u_result/res_data[8]$_DFFE_PP_
   hold capture SS: +27.4 ps, u_snap/write_data[161]$_DFF_P_ to u_corr1/g_lane[5].u_lane/g_word[2].chips[23]$_DFF_P_
   setup capture FF: +247.6 ps, res_ready to u_result/res_data[40]$_DFFE_PP_
   hold capture FF: +8.9 ps, u_snap/write_data[162]$_DFF_P_ to u_snap/write_data[160]$_DFF_P_

Own checks
----------

Each ran from this checkout once the stage's results were in place, one
after another in two rows beside the record run (build/signoff/parts27c/PART.log). The checks
on the RTL and the floorplan (pulse count, reset-x, reset split,
floorplan) read nothing that the stage changed and were not run again;
r27b's stand. ``make clock-report`` (func):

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

   scan_en: 17945 scan enables, latest 1419.5 ps (u_front/line_q[8][1]$_DFF_P_/SE), synchronizers from 63.9 ps, budget 8013.9 ps
   scan_enable_delay: met
   vt_share: SLVT 0.1% of 93392 cells, within 32%
   scan shift: seed 1, 16 chains at once, 1269 cycles
   scan shift: 16 passed, 0 failed
   pulse count: 8 passed, 0 failed          (pulse-count-netlist, on build/vt/results/6_final.v)
   stdcell_leakage_cut_pct 78.8 min 40 PASS (TT 24.97 uW, release 1.1 117.78 uW)
   views: constraints/integration differs from build/closure/views; make views-sdc-renew copies the new files

``clock-report`` failed as in r27b, with the same figures: the SLVT cells
are off the clock network. No release run has ended (Not checked).

Not checked
-----------

- No stage was built from a clean checkout; the stages before the
  threshold-voltage stage are r27b's, and r27a's before routing.
- The release run: ``signoff run signoff/barite_srch.toml -j 5 --out
  build/signoff/r27c_release --release`` was started on this database
  with the record committed, beside CI, and had not ended when this record
  was written; every check that had ended by then (lock to rtl, 24 of
  them, record comparison, drc, gatesim and mutants not among them)
  passed. ``make signoff-run RELEASE=1`` could not serve, since the option
  ``CTS_SKEW_REPAIR=2`` changed the tree stage's script and make began to
  build that stage again (it was stopped before writing a result).
- ``make vt-fail`` (the stage's final check on a database with every
  candidate swapped unjudged) was not run again with the SLVT step.
- The SRAMs' power and every path that touches them are estimates on the
  macros' typical views; the SRAMs have no layout in the GDS.
