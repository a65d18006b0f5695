Release 2.0, trial r20d: core_clk's skew repaired after the tree
================================================================

Run ``r20d`` is a trial of the tree stage and global routing, made while
the release run of release 2.0 (runs/release-2.0.rst) was building. It
answers one miss that no sign-off check judges: ``make clock-report`` on
r20c's final database (the ECO's third try and the threshold-voltage stage,
runs/r20c.rst) failed the specification's 80 ps skew within a domain and
cap_clk's insertion:

.. code-block:: text

   func     slow  core_clk  registers  15619  insertion  431.3 ps  min  383.8  max  492.0  skew 108.2 ps  (latest u_sched/cycle[20]$_DFF_P_)
   FAIL func slow core_clk: skew 108.2 ps over 80 ps
   func     slow  cap_clk   registers   1640  insertion  388.4 ps  min  375.2  max  404.4  skew  29.2 ps  (latest u_front/sum[4]$_DFF_P_)
   FAIL func slow cap_clk: insertion 388.4 ps against 420 ps
   func     fast  core_clk  registers  15619  insertion  258.0 ps  min  226.9  max  313.3  skew  86.3 ps  (latest u_sched/cycle[20]$_DFF_P_)
   FAIL func fast core_clk: skew 86.3 ps over 80 ps

(release 1.1: core_clk skew 64.7 ps at SS, cap_clk 420.2 ps). Sign-off's
``clocks`` check, which holds port registers within 50 ps of the mean and
clock slew, passed on the same database.

Causes
------

The clock report's register latencies were written out and grouped by the
leaf buffer that drives each register (a probe on r20c's final database
and extraction, not committed):

- Late end. The 330 registers after 470 ps at SS all hang on leaves of one
  branch of the register tree, ``clkbuf_2_0_0_core_root_regs`` at (98.4,
  58.6) um, which drove 23 leaf buffers, three bank gates and one ECO buffer
  over 100 x 80 um on one net: 98 fF and 95 ps of slew at SS at its
  output. Its western leaves (x 43 to 64 um) were the latest, 482 to 492
  ps, and each took about 95 ps for its own stage against about 30 ps on a
  well-driven leaf. The tree stage's clock report on r20c's 4_cts.odb, under
  placement estimates, already gave 104.0 ps at SS and 82.6 ps at FF.
- Early end. The earliest registers, 384 to 392 ps at SS, sit behind the
  clock gates of u_corr0's accumulators, dump chains and chip registers
  and of u_snap's read arm 1: their gated trees are two levels shallower
  than the register tree's branches.
- cap_clk. The ECO stage pads each root to its target by the extracted mean
  (cap_clk 388.7 ps, target 420), but it reads the root's arrival with
  ``arrival_max_rise``, and each root gate also carries the shift clock's
  leg, gated by ``test_mode & scan_en`` (rtl/srch_occ.sv). In r20c the ECO
  gave scan_en a port buffer (the tree stage's hold repair had put an
  HB4xp67 on that port's net, which the ECO does not count as a buffer),
  and all three roots then read 23.3 ps later, a BUFx4's delay:

  .. code-block:: text

     eco: core_clk mean insertion 431.6 ps extracted, 23.3 ps added by its port buffer and 0 pads (target 420)
     eco: cap_clk mean insertion 388.7 ps extracted, 23.3 ps added by its port buffer and 0 pads (target 420)
     eco: cfg_clk mean insertion 343.6 ps extracted, 23.3 ps added by its port buffer and 0 pads (target 350)

  So cap_clk, 31 ps short, took no pad. In r20b, where scan_en took no
  port buffer, the same code gave cap_clk one pad (25.3 ps).

Changes tried
-------------

- flow/branch_split.tcl, after the tree's leaf split: a branch buffer
  whose latest leaf is more than 30 ps after core_clk's mean (slow corner,
  placement estimates) is split. Its leaf buffers are cut in two along the
  longer side of their spread, and the half further from the buffer takes
  a copy of it, fed from the same net and placed at that half's centre. Up
  to four rounds, each measured again. Then each clock gate whose earliest
  register is more than 30 ps before the mean, and whose latest is before
  it, takes a BUFx4 pad on its output. Switched by ``CTS_SKEW_REPAIR=1``
  (flow/closure.mk), off by default.
- flow/eco.tcl: each root's arrival is read for its own clock
  (``clock_arrival::at_vertex``), not as the pin's largest arrival.

Tree stage
----------

``make cts CLOSURE_THREADS=5`` in a checkout with r20b's synthesis and
placement copied in (r20c's inputs), the switch's code then unconditional
(the same as ``CTS_SKEW_REPAIR=1``); 18 minutes at 5 threads, where the
release flow runs 10, so its figures are not those that a release build
would give.

.. code-block:: text

   branch_split: round 1, core_clk mean 457.4 ps at the slow corner, 2 branches with leaves over 487.4 ps
   branch_split: clkbuf_2_0_0_core_root_regs split, 10 of 20 leaves to clkbuf_2_0_0_core_root_regs_split1 at (63.6, 38.6) um, 54.8 um from it
   branch_split: clkbuf_2_1_0_core_root_regs split, 8 of 16 leaves to clkbuf_2_1_0_core_root_regs_split1 at (128.7, 144.2) um, 29.8 um from it
   branch_split: round 4, core_clk mean 456.5 ps at the slow corner, 1 branches with leaves over 486.5 ps
   branch_split: 7 branches of core_clk split
   branch_split: gate u_corr0/u_acc_gate/u_icg, registers 43.7 to 23.4 ps before the core_clk mean of 456.3 ps, padded (early_pad_0)
   branch_split: gate u_snap/arm\[1\].u_read_gate/u_icg, registers 43.7 to 24.6 ps before the core_clk mean of 456.3 ps, padded (early_pad_6)
   branch_split: 7 early gates of core_clk padded (guard 30.0 ps)
   [INFO RSZ-0032] Inserted 2273 hold buffers.
   worst slack max 1.56
   worst slack min 10.00

(a selection; the seven gates are u_corr0's and u_corr1's accumulator and
dump gates, u_corr0's chip gate, u_snap's read arm 1 and the cloned item
gate of u_pcs1). ``make clock-report`` on the tree's database (placement
estimates; the targets there lie above the specification's, since routing
brings the means down):

.. list-table::
   :header-rows: 1

   * - Tree stage, placement estimates
     - r20c
     - r20d, branches split only (three rounds, an earlier try)
     - r20d
   * - core_clk skew, SS
     - 104.0 ps
     - 82.6 ps
     - 63.8 ps
   * - core_clk skew, FF
     - 82.6 ps
     - 65.8 ps
     - 48.6 ps
   * - core_clk min and max, SS
     - 412.6, 516.6 ps
     - 412.6, 495.2 ps
     - 427.6, 491.4 ps
   * - setup after the tree's repair (flow)
     - +16.8 ps
     - +1.71 ps
     - +1.56 ps
   * - hold buffers after the tree
     - 2,547
     - 2,441
     - 2,273

Global routing
--------------

``do-5_1_grt`` of the flow at 5 threads: no overflow (21.44% of the
resources used, M2 42.87%, 861,013 um of wire), but setup did not close:

.. code-block:: text

   [INFO RSZ-0094] Found 7 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -51.217 |   -18267.1 |     -206.8 |      7 | u_snap/write_data\[60\]$_DFF_P_/D
       final |       0 |       4 |        0 |      0 |     0 |    +0.0% |  -28.964 |   -18215.9 |      -70.1 |      4 | u_sched/u_entry1_gate/u_icg/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -28.96
   worst slack min 9.90

r20c at the same step: -28.6 ps before repair, +6.42 ps after it. The
endpoint is the clock-gating check of u_sched's entry gate, on the
command path from cfg_clk's u_regs/cmd_code[1] through two HB4xp67 hold
cells in u_regs (123 and 71 ps at SS under placement estimates), which
hold repair put there for the same crossing at FF.
Under placement estimates on the global route's database the same path
stood at +0.16 ps. The gate hangs on ``clkbuf_leaf_73_core_root``, a leaf
of the other tree, which no split touched; what moved its slack was not
found in this trial.

Result
------

The tree stage alone brings core_clk's skew well inside 80 ps under its
estimates, but the trial costs about 35 ps of setup at global route on a
cfg-to-core command path that release 2.0 meets by +22.8 ps at sign-off
(r20c), so the switch stays off and the flow that built release 2.0 is
unchanged. The ECO's root measure is corrected: a dry run of the ECO's
first part on r20c's routed database (the script up to its pads, without
routing) now gives

.. code-block:: text

   eco: core_clk mean insertion 431.6 ps extracted, 0.0 ps added by its port buffer and 0 pads (target 420)
   eco: cap_clk mean insertion 388.7 ps extracted, 23.9 ps added by its port buffer and 1 pads (target 420)
   eco: cfg_clk mean insertion 343.6 ps extracted, 0.0 ps added by its port buffer and 0 pads (target 350)

which would put cap_clk at about 412.6 ps, within 5% of 420; no routed ECO
with it has run.

Not checked
-----------

- No detailed route, ECO, threshold-voltage stage, sign-off or own check
  ran on r20d; its skew figures are placement estimates at the tree stage.
- The trial ran at 5 threads; a build at the flow's 10 would differ.
- The cause of the setup loss at u_sched's gate enables was not found.
