Last master swaps on run r30a's database
========================================

Run ``r30b`` is ``make mend`` of commit b06738d on run r30a's final
database (runs/r30a.rst), which is the threshold-voltage stage's, followed
by the record run and the own checks of commit 50b2980 and the release
run of commit eca32db, whose flow is b06738d's. Every stage up to the
threshold-voltage stage is r30a's: the content hashes of their inputs are unchanged, so make took
them as they were. The ECO's starting release list
(flow/eco_release_pins.txt) went back to 96aef46's, with which r30a's ECO
was built; commit 2d0e9ec had added r30a's first-try short nets to it,
which would have made the ECO stage's inputs differ from the build's.

Why
---

r30a's record run failed ``electrical`` on slew at SS (43 pins of one net
in u_corr0's lane 8, worst 0.3405 ns against 0.32 ns) and its own clock
report failed core_clk's insertion (441.8 ps at SS against 420 ps +-5%,
at most 441.0 ps).

The slew. The 43 pins are inputs (NAND2x1 B, OA211x2 A1 and A2) of 43
of the 80 loads of one net, ``u_corr0/g_lane[8].u_lane/net9452``, spread
over about 9 x 16 um. Its driver is ``eco_slew_016095``, a BUFx4 (LVT) that the
ECO put at the driver of each net with a data pin over 300 ps at SS
(flow/eco.tcl); the net's own driver, ``place9454``, is a BUFx10 (RVT after
the threshold-voltage stage) that now drives only that BUFx4. The ECO
chooses a BUFx4 whatever the driver is, so here it put a weaker cell in
front of the loads than the BUFx10 that had driven them, and the edge
stayed over the limit. The ECO's log does not give the net's slew before
the buffer, so whether the buffer made it worse is not known. The ECO stage is left as it is, since a change to its script would
rebuild it (about two hours); see the README's open items.

The insertion. The tree came out slower than r27a's (runs/r30a.rst, The
tree), and the ECO cannot lower it. Its mean was 442.2 ps at the ECO's
extraction.

The stage
---------

flow/mend.tcl (``make mend``, 892 s at 4 threads with the final report and
GDS) reads the threshold-voltage stage's database with its SPEF, in the
three modes at both corners, and swaps masters only, each for one with the
same footprint and pins, so no wire changes. Its log, with the lines of
shift mode left out:

.. code-block:: text

   mend: slew round 1: 1 nets over 315 ps
   mend:   u_corr0/g_lane\[8\].u_lane/net9452 340.5 ps: u_corr0/g_lane\[8\].u_lane/eco_slew_016095 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL
   mend: slew round 2: 0 nets over 315 ps
   mend: core_clk mean insertion 441.8 ps at SS (at most 436.0 here)
   mend:   core_clk_port_buf to BUFx8_ASAP7_75t_SL: 436.8 ps
   mend:   u_core_occ/u_func_icg to ICGx2_ASAP7_75t_SL: 428.4 ps
   mend: cap_clk mean insertion 417.6 ps at SS (at most 436.0 here)
   mend: cfg_clk mean insertion 355.7 ps at SS (at most 362.5 here)
   mend: setup round 1: 41 cells on paths below the margin at SS, 0 undone for hold
   mend: after func_slow setup 10.04 ps hold 30.45 ps
   mend: after func_fast setup 260.36 ps hold 5.42 ps
   mend: after capture_slow setup 10.04 ps hold 30.45 ps
   mend: after capture_fast setup 260.36 ps hold 5.42 ps
   mend: 44 cells swapped

The stage's timing read the lane 8 net at 340.5 ps before the swap, as
sign-off had (0.3405 ns), so its guard is 315 ps rather than the ECO's
300 ps. With the BUFx4 in SLVT the net reads 310.9 ps. A faster flavour of
the BUFx10 ahead of it changed nothing in the first try of the stage, which
is why the stage no longer tries the driver's driver. That try also
counted half of cfg_clk's source latency (the modem's offset) in cfg_clk's
mean and swapped its common cells; it was stopped, and the stage now takes
that half off, as the clock report measures the tree alone.

The port buffer and the func clock gate of core_clk lie on the path of
every core_clk register, so the swap moves them all alike: skew stays
59.6 ps, and the port budgets, which are referenced to one of the
registers, move with them. The paths between core_clk and the other clocks
move. An earlier try of the stage stopped on them: cfg-to-core setup fell from +10.04
to +2.03 ps in func and to -2.06 ps in capture at SS (u_regs/cmd_code[0]
through three HB4xp67 hold cells to the clock gate of u_sched's entry 1,
launched in capture by scan_clk through the cfg controller's scan leg),
which is the stage's final check seen to fail on a bad database: it ended
with ``mend: below the limits: func_slow setup 2.03 ps, capture_slow setup
-2.06 ps`` and wrote no database. The
stage now gives the combinational cells of every path below the setup
margin at SS their SLVT twin, as the threshold-voltage stage does: 41 cells,
26 of them in u_regs and u_sched, where the cfg-to-core paths run, 12 in
u_pcs0, 2 in u_corr0 and 1 at the top level. Which paths the last 15 lay
on, and why they came under the margin, was not read. No
swap was undone for hold.

``make clock-report`` on the stage's database:

.. code-block:: text

   func     slow  core_clk  registers  15619  insertion  428.4 ps  min  395.3  max  454.9  skew  59.6 ps  (latest u_pcs1/bank_wdata[36]$_DFF_P_)
   func     slow  cap_clk   registers   1640  insertion  417.6 ps  min  400.6  max  436.4  skew  35.8 ps  (latest u_front/word_data[72]$_DFF_P_)
   func     slow  cfg_clk   registers    348  insertion  355.7 ps  min  344.0  max  365.5  skew  21.4 ps  (latest u_regs/pass_freq0[7]$_SDFFE_PN0P_)
   func     fast  core_clk  registers  15619  insertion  261.4 ps  min  241.7  max  285.0  skew  43.3 ps  (latest u_snap/bank[4].row[1]$_DFFE_PP_)
   func     slow  core_clk and cfg_clk  pairs   425  offset  90 ps  skew  54.3 ps  (u_regs/pass_freq0[8]$_SDFFE_PN0P_ to u_sched/ref_lane[5]$_DFF_P_)

core_clk's mean is 13.4 ps earlier at SS (4.2 ps at FF), so the skew
between core_clk and cfg_clk registers with the modem's offset rose from
40.9 to 54.3 ps at SS; the clock report sets no limit on it, and
sign-off times the pair as related clocks.

The record run
--------------

``make signoff-run RECORD=1`` at commit 50b2980 ran ``signoff run
signoff/barite_srch.toml -j 10 --out build/signoff/full --record`` on the
stage's database, with signoff/pending empty (48 min):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 468 s
   PASS  slack        66 of 66 items passed, 472 s
   PASS  clocks       27 of 27 items passed, 1226 s
   PASS  ir           2 of 2 items passed, 2624 s
   PASS  drc          3 of 3 items passed, 2688 s
   PASS  mutants      2 of 2 items passed, 2894 s
   figures: synth_cells=88671 cell_area_um2=14233 wire_length_um=6.8966e+05 power_mw=50.495 setup_slack_ns=0.01004 hold_slack_ns=0.005817
   SIGNOFF PASS barite_srch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed as well (lock, placement, size, design,
structure, grid, equiv, lvs, parasitics, corners, coverage, bench,
crossings, exceptions, constrained, sdc, macros, rtl, routing, power,
gatesim, goals). The worst slew is now 0.3109 ns at
u_corr0/g_lane[8].u_lane/_2257_/B (limit 0.32 ns). The worst setup is
+10.04 ps at SS in func and capture (u_corr0/flush to
u_corr0/g_lane[4].u_lane/low_i[8]), the worst hold +5.82 ps at FF
(u_replay1/stage_window[24] to u_replay1/window_line[0][24]). Power at the
workload is 50.495 mW against r30a's 50.493 mW. Static IR drop is 0.74%
on VDD (5.19 mV) and 0.73% on VSS (5.10 mV). Port skew: core_clk's
latest port register is 26.6 ps after the mean at SS (limit 50 ps); clock
slew 53.1 ps at TT (limit 60 ps). runs/signoff.csv is this run's record.

Own checks
----------

Beside the record run, one after another at commit 50b2980, on the
stage's database and netlist:

.. code-block:: text

   views: constraints/integration differs from build/closure/views; make views-sdc-renew copies the new files
   pulse count: 8 passed, 0 failed                   (RTL)
   RESET_X PASS
   case ref_data: 0 of 58 points failed              (cfg-reset; pass_ctrl, capture and snap_read alike)
   PASS utilization            51.5% of the L (86690 cells 13132, taps 114, macros 12640 um2; 53% at the floorplan target, 70% limit)
   vt_share: SLVT 0.1% of 94341 cells, within 32%
   scan_en: 17945 scan enables, latest 1493.0 ps (u_corr1/g_lane[8].u_lane/g_word[1].chips[13]$_DFF_P_/SE), synchronizers from 66.8 ps, budget 8016.8 ps
   stdcell_leakage_cut_pct 78.9 min 40 PASS (TT 24.88 uW, release 1.1 117.78 uW)
   scan shift: seed 1, 16 chains at once, 1268 cycles    (16 of 16 chains PASS)
   pulse count: 8 passed, 0 failed                   (final netlist)

The clock report is in section The stage. The reset split simulation
(135 jobs) passed. The views were written in 1,068 s; core_clk's port
budgets now name u_corr1/g_lane[8].u_lane/g_word[2].chips[27] as their
reference register, and ``make views-sdc-renew`` copied the new
integration constraints, which commit eca32db holds. The layout picture
from the stage's database is the same file as r30a's, since no cell moved.

The release run
---------------

``make signoff-run RELEASE=1 SIGNOFF_OUT=build/signoff/release`` at commit
eca32db, which holds the record run's runs/signoff.csv, ran ``signoff run
signoff/barite_srch.toml -j 10 --out build/signoff/release --release`` on
the same database, from 17:19 to 18:07, with signoff/pending empty:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2854 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: synth_cells=88671 cell_area_um2=14233 wire_length_um=6.8966e+05 power_mw=50.495 setup_slack_ns=0.01004 hold_slack_ns=0.005817
   SIGNOFF PASS barite_srch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

No check failed; the figures equal the record run's.

Not checked
-----------

- The stage's setup step took 15 cells in u_pcs0, u_corr0 and at the top
  level; which paths they lay on, and why those came under the margin,
  was not read.
- No clean build of this commit in one run: its stages up to the
  threshold-voltage stage were taken from r30a by their content hashes.
- The SRAMs' power and every path that touches them are estimates on the
  macros' typical views; the SRAMs have no layout in the GDS.
