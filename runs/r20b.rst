Release 2.0, second build
=========================

Run ``r20b`` is the first build of release 2.0 on release 1.0's outline:
the RTL of commit 820df12 (standing references with chip registers, clock
gates for the enable registers and the SRAM banks) with the floorplan fix
of run r20a (commit 6cf7f19), built in the project's build folder with
``make eco FLOW_THREADS=10 CLOSURE_THREADS=10 SKIP_REPORT_METRICS=1``
beside a CI run. It is not a release: the clean ``make signoff`` with the
threshold-voltage stage and both sign-off runs follows it.

Synthesis to global routing
---------------------------

.. code-block:: text

   floorplan: cells 11891 um2 (17614 flops), scan 1284, taps 40, macros 12640
   floorplan: box 299.70 x 199.80 um, notch 119.88 x 79.92 um, L area 50299 um2, utilization 51.4%
   cts_plan: 10 SRAM clock pins held back from the tree
   post_cts_repair: core_clk mean insertion 456.4 ps over 15619 registers, 456.4 ps after 0 pad buffers (target 459)
   post_cts_repair: cap_clk mean insertion 413.9 ps over 1640 registers, 442.9 ps after 1 pad buffers (target 435)
   post_cts_repair: cfg_clk mean insertion 222.3 ps over 350 registers, 346.6 ps after 5 pad buffers (target 357)
   [INFO RSZ-0032] Inserted 8233 hold buffers.
   worst slack max 10.16
   worst slack min 10.00

After global routing and its repairs, with no overflow (21.7% of the
resources used), setup was +2.0 ps and hold +9.9 ps under the flow's own
constraints and global-route parasitics. Every bank's gate was hung where
the bank buffer of release 1.1 stood, fed from the net that feeds the
register leaf nearest the bank (``post_cts_repair: u_snap/bank[0].u_sram/u_macro/clk behind ...``).

The standard cells grew against release 1.1 although synthesis shrank,
because the tree and hold repair grew with the new gates:

.. list-table:: After global routing (``5_1_grt.odb``), cells other than taps and fill
   :header-rows: 1

   * - Figure
     - Release 1.1's build
     - r20b
   * - Area at synthesis, with the macros
     - 24,473 um2
     - 24,275 um2
   * - Clock gates
     - 266
     - 340
   * - Clock buffers and inverters of the tree (``clkbuf*``, ``clkload*``)
     - 2,432
     - 3,350
   * - Hold buffers
     - 5,627 (425.4 um2)
     - 9,276 (696.1 um2)
   * - Standard cells
     - 93,236 (14,272.8 um2)
     - 99,246 (14,714.3 um2)
   * - Setup / hold after the tree
     - +58.2 / +10.0 ps
     - +10.2 / +10.0 ps
   * - Setup / hold after global routing
     - +11.6 / +9.8 ps
     - +2.0 / +9.9 ps

Release 1.1's final database has 14,298.0 um2 of standard cells, the
limit of release 2.0. r20b stands 441.5 um2 over release 1.1's area at the
same stage, 271 um2 of it in hold buffers and most of the rest in the
gated branches of the tree, since the registers behind each of the 74 new
gates take a subtree of their own. The placement of the extra hold buffers against the
gated branches was not read.

Detailed routing
----------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 15:12:39, elapsed time = 01:41:46, memory = 30321.18 (MB), peak = 35181.38 (MB)
   Design area 27469 um^2 46% utilization.

Detailed routing ended with no violation and no antenna violation, in
6,463 s at 10 threads, while a CI run took 5 more threads beside it
(release 1.1's build: 4,302 s). The routed design has 27,469 um2 of cells
with the macros, against 27,027 um2 in release 1.1's build at the same
stage. The flow's final report and GDS of the routed database
(``make gds``) followed.

The ECO stage was stopped as it began, so that the sign-off run below had
the machine's threads. The threshold-voltage stage was not run on this
build.

Sign-off on the routed database
-------------------------------

``signoff run signoff/barite_srch.toml --only timing,power -D final=closure
-j 12 --out build/signoff/r20b`` judged the gds stage's database, before
the ECO's hold, slew and clock-pad repairs:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 416 s
           fail slew/func/SS: 2 pins over; worst place7705/A 0.3362 ns (at most 0.32), u_snap/_2168_/Y 0.3227 ns (at most 0.32)
   FAIL  slack        63 of 66 items passed, 418 s
           fail hold/func/FF: -0.005238 ns (at least 0), u_snap/write_data[25]$_DFF_P_/QN to u_snap/bank[3].u_sram/u_macro/wd_in[25]; 10 of 36779 endpoints miss, by 0.02781 ns in all
   PASS  clocks       27 of 27 items passed, 917 s

.. list-table:: Worst slack by mode and corner (ps), from the run's timing tables
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func
     - +19.8
     - +283.8
     - +18.9
     - -5.2
   * - shift
     - +338.2
     - +606.3
     - +13.2
     - -5.2
   * - capture
     - +7.1
     - +283.8
     - +18.9
     - -5.2

The ten hold misses at FF are write-data inputs of the snapshot banks, whose
clock now comes through the bank gate; the two slow edges are a placement
buffer's input and one u_snap gate. Both kinds are what the ECO stage
repairs on the extracted wires (hold against the extracted parasitics and
slow edges buffered at their driver), and it was not run here. The clock
check passed with the 74 new
gates in the tree.

.. code-block:: text

   PASS  power        5 of 5 items passed, 2098 s
   figures: power_mw=51.666 period_ns=1 setup_slack_ns=0.007081 hold_slack_ns=-0.005238
   SIGNOFF FAIL barite_srch (not signed off): 7 passed; failed: slack, electrical

.. list-table:: Power at the workload, TT, by the power report's groups (mW)
   :header-rows: 1

   * - Group
     - Release 1.1 (run release-1.1)
     - r20b, routed, before the ECO and the threshold-voltage stage
   * - Clock
     - 10.04
     - 5.13
   * - Sequential
     - 13.25
     - 5.54
   * - Combinational
     - 9.38
     - 9.91
   * - Macro (estimate, typical views)
     - 56.34
     - 31.09
   * - Total (``power_mw``)
     - 89.01
     - 51.67

The standard cells draw 20.6 mW against 32.7 mW in release 1.1, and the
macros 25.3 mW less, from their gated clock pins (an estimate on the
typical views). The target of at most 83.0 mW is met on this database by
31.3 mW; the ECO adds only pads and repair buffers, and the
threshold-voltage stage lowers leakage and internal power.

ECO and threshold-voltage stages
--------------------------------

In a later session the same build went on with ``make vt ECO_THREADS=6
VT_THREADS=4`` (every earlier stage: ``inputs unchanged``). The ECO stage
took 3,570 s and the threshold-voltage stage 2,570 s:

.. code-block:: text

   eco: 1 nets and 0 clock leaves with slow edges
   eco: core_clk mean insertion 425.9 ps extracted, 0.0 ps added by its port buffer and 0 pads (target 420)
   eco: cap_clk mean insertion 385.0 ps extracted, 25.3 ps added by its port buffer and 1 pads (target 420)
   eco: cfg_clk mean insertion 340.4 ps extracted, 0.0 ps added by its port buffer and 0 pads (target 350)
   [INFO RSZ-0032] Inserted 31 hold buffers.
   eco: detailed routing left 0 violations
   eco: 99298 held wires equal the routed database
   vt: 3788 clock network cells kept, 95099 candidates
   vt: before leakage slow 1.2402 mW
   vt: before capture_slow setup 7.12 ps hold 18.85 ps
   vt: before func_fast setup 295.54 ps hold 1.62 ps
   vt: after LVT 138745 RVT 93717 SLVT 0
   vt: after leakage slow 0.3675 mW
   vt: after func_slow setup 10.06 ps hold 32.65 ps
   vt: after func_fast setup 279.57 ps hold 8.58 ps
   vt: after capture_slow setup 8.22 ps hold 32.65 ps
   vt: 0 swaps undone by the final check

(The LVT count holds the fill and tap cells.) The leakage script on the
final database, ``scripts/leakage.tcl`` with ``LEAKAGE_ODB`` set to
build/vt/results/6_final.odb:

.. code-block:: text

   corner     stdcell_uW     macro_uW     total_uW
   TT              30.98      1289.00      1319.98
   SS             365.65      1289.00      1654.65
   FF              18.62      1289.00      1307.62
   stdcell_leakage_cut_pct 73.7 min 40 PASS (TT 30.98 uW, release 1.1 117.78 uW)

Its first try stopped with ``FAIL leakage: 2 Liberty files for SIMPLE RVT
FF``: the kit holds two releases of that file (211120, which the platform's
configuration and sign-off read, and 250407). The script now reads the
releases that the platform names for each group. The final database holds
14,717.7 um2 of standard cells by script, so the ECO and the threshold-
voltage stage left r20b's area where routing put it. No sign-off run judged
this final database: run r20c (runs/r20c.rst), with the area changes, took
the machine's memory for its detailed routing.

Not checked
-----------

- No sign-off run judged the final database of the ECO and the
  threshold-voltage stage; sign-off judged only the gds stage's database
  (above), and the ECO's hold and slew repairs stand on the flow's own
  extraction and timing.
- Only sign-off's timing and power groups ran. Equivalence, crossings,
  gate-level simulation, layout, DRC, LVS, goals and record did not, and
  sign-off's ``cell_area_um2`` was not computed; the cell area above is
  read from the database by script (14,714.3 um2 of standard cells, over
  release 1.1's 14,298.0 um2).
- Of the own checks only the leakage script ran, on the final database;
  the clock report, scan shift, pulse count on the netlist and scan_en were
  not run on this build.
