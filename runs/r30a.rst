Command payload held through a cfg reset: a clean build and sign-off
====================================================================

Run ``r30a`` is one ``make signoff`` of commit 96aef46 in an empty build
folder, in a second checkout of that commit, started at 05:19. The RTL is
release 2.0's function with the per-domain reset synchronizers (design
review row 29) and the payload hold of design review row 30: the cfg side
sends no command while its reset is asserted, and the command word,
PASS_START0/1, PASS_FREQ0/1 and REF_INDEX hold from a command's send until
its acknowledge or the link reset. The tree stage ran with
``CTS_SKEW_REPAIR=2``, now the flow's default. Every stage, from synthesis
to the threshold-voltage stage, was built in this run.

Why the layout was built again
------------------------------

A cfg reset alone that fell in the half cycle before a command left for the
core side let the command leave while ``srch_regs`` cleared its registers
and the forced-open queue gate reloaded the command word from the idle bus.
``cmd_toggle`` and ``issue`` read only the link reset, which reaches the
cfg side 2 to 3 core_clk cycles after the pin, so the toggle flipped at the
edge at which the payload cleared, and the core side decoded the cleared
payload a cycle later: a REF_DATA write to channel 1, lane 3, word 5 wrote
channel 0, lane 0, word 0, and a PASS_CTRL write pushed a pass with both
window starts and NCO words at 0. ``issue`` now also needs the cfg reset
to be released, ``cmd_busy`` is cleared by the link reset only, and the
payload registers take a reset (``payload_rst_n``) that is held off while
``cmd_busy`` is set. PASS_START0/1 and PASS_FREQ0/1 moved behind a gate of
their own (``u_pass_gate``), forced open by that reset only, and the queue
gate is forced open by it too. The change adds one clock gate and no flop.

``make cfg-reset`` sweeps the fall of cfg_rst_n alone in 250 ps steps from
1 ns before to 6 ns after a REF_DATA, PASS_CTRL, COMMAND capture and
SNAP_DATA handshake, each with the bus held and with random idle values (58
points a case). With seed 1, on the RTL of this run and on the RTL before
the change (``make cfg-reset-fail``):

.. list-table::
   :header-rows: 1

   * - Case
     - Before the change
     - This run's RTL
   * - REF_DATA
     - 6 of 58 points failed (falls 3.25 to 3.75 ns after the handshake)
     - 0 of 58
   * - PASS_CTRL
     - 4 of 58
     - 0 of 58
   * - COMMAND capture
     - 0 of 58
     - 0 of 58
   * - SNAP_DATA read
     - 0 of 58
     - 0 of 58

On the present RTL a command is lost for falls from 0.25 to 3.75 ns after
its handshake and carried out as written from 4.0 ns on. The COMMAND and
SNAP_DATA cases failed on neither RTL, so they are not shown to be able to
fail. The reset split simulation (135 jobs), the four-state reset
simulation and sign-off's ``design`` and ``bench`` passed on the RTL before
the run started.

Build
-----

At the flow's pinned thread counts (10 up to the GDS, 8 for the ECO, 4
for the threshold-voltage stage). CI ran beside the global and the first
half of the detailed route, at 5 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, global and detailed placement
     - 175, 99, 402 and 385 s
     - 17,624 flops, utilization of the L 51.4%
   * - clock tree and repair
     - 846 s
     - 1,789 hold buffers (r27a: 941)
   * - global and detailed route
     - 7,646 s (global route with repair 1,464 s, detailed route 6,120 s at
       a peak of 35.0 GB)
     - setup +4.71 ps and hold +9.96 ps at global route (flow), no
       overflow; 0 violations at the end, 689,499 um of wire
   * - fill, final report and GDS
     - 340 and 15 s
     -
   * - routed ECO
     - 6,814 s, two tries
     - 0 violations at the end of the second try (the first left six M2 shorts between held wires and new port nets); 94,556 held wires equal the routed database
   * - threshold-voltage stage, final report and GDS
     - 2,644 s
     - 18 cells SLVT, 88,440 RVT; setup +10.04 ps at SS and hold +5.42 ps at FF in the stage's own timing; 0 swaps undone by the final check

The tree
~~~~~~~~

The tree came out slower than r27a's on this RTL's placement: before any
repair the register mean of core_clk was 474.0 ps at SS under placement
estimates, against 444.1 ps in r27a, with the same H-tree levels and
clusters at its root. The cause was not traced. The leaf split took six
leaves (two of them in u_corr0's and u_corr1's accumulator trees), the
branch split seven branches, and 23 early gates were padded. No gate whose
enable comes from cfg_clk was early enough to be padded, so the second
part of ``CTS_SKEW_REPAIR=2`` (hold delay at the D pins of such gates'
registers) had nothing to do, and this tree is what option 1 would have
built. Hold repair then found 3,065 endpoints and inserted 1,789 buffers.
``make clock-report`` on the tree's database (placement estimates):

.. code-block:: text

   func     slow  core_clk  registers  15619  insertion  478.8 ps  min  448.1  max  507.9  skew  59.8 ps  (latest u_corr1/ref_select[2]$_DFF_P_)
   func     slow  cap_clk   registers   1640  insertion  440.0 ps  min  419.1  max  454.2  skew  35.1 ps  (latest u_front/operand[5]$_DFF_P_)
   func     slow  cfg_clk   registers    348  insertion  366.7 ps  min  356.7  max  374.6  skew  17.9 ps  (latest u_regs/pass_freq1[9]$_SDFFE_PN0P_)
   func     fast  core_clk  registers  15619  insertion  285.0 ps  min  264.5  max  308.4  skew  43.9 ps  (latest u_result/res_data[57]$_DFFE_PP_)

Skew at the tree stage was 59.8 ps (r27a: 80.7 ps with option 1, 66.5 ps
with variant J2). Routing took the means down as before, core_clk to
442.2 ps at the ECO's extraction, which the ECO cannot lower.

The record run
--------------

``make signoff`` ran ``signoff run signoff/barite_srch.toml -j 10 --out
build/signoff/full --record`` on the final database, with signoff/pending
empty:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 833 s
           fail slew/func/SS: 43 pins over; worst u_corr0/g_lane[8].u_lane/_2257_/B 0.3405 ns (at most 0.32)
           fail slew/shift/SS: 43 pins over (the same pins)
           fail slew/capture/SS: 43 pins over (the same pins)
   PASS  slack        66 of 66 items passed, 838 s
   figures: synth_cells=88671 cell_area_um2=14233 wire_length_um=6.8966e+05 power_mw=50.493 setup_slack_ns=0.010035 hold_slack_ns=0.005817
   SIGNOFF FAIL barite_srch (not signed off): 27 passed; failed: electrical

Every other check passed (lock, size, placement, design, structure, grid,
equiv, coverage, lvs, bench, crossings, macros, parasitics, slack, corners,
exceptions, clocks, constrained, sdc, rtl, routing, gatesim, power, drc,
ir, mutants, goals). The three failures are one slew miss, seen in each
mode at SS, on u_corr0's lane 8. Its cause was not read out of the paths
before this record was written, and no repair was made. The three items
and the clock report stand in signoff/pending.

Own checks
----------

Beside the record run, one after another (build/signoff/parts):

.. code-block:: text

   func     slow  core_clk  registers  15619  insertion  441.8 ps  min  408.7  max  468.3  skew  59.6 ps
   FAIL func slow core_clk: insertion 441.8 ps against 420 ps
   func     slow  cap_clk   registers   1640  insertion  417.6 ps  min  400.6  max  436.4  skew  35.8 ps
   func     slow  cfg_clk   registers    348  insertion  355.7 ps  min  344.0  max  365.5  skew  21.4 ps
   func     fast  core_clk  registers  15619  insertion  265.6 ps  min  245.8  max  289.1  skew  43.3 ps
   scan_enable_delay: met (latest 1493.0 ps of 8016.8 ps)
   pulse count: 8 passed, 0 failed          (pulse-count-netlist, on the final netlist)
   stdcell_leakage_cut_pct 79.2 min 40 PASS (TT 24.50 uW, release 1.1 117.78 uW)

The clock report now meets skew (59.6 ps at SS, r27c 82.3 ps) and misses
core_clk's insertion by 0.8 ps over the 5% band, because the tree came out
about 30 ps slower (The tree). Scan shift, the pulse count on the RTL and
the final netlist, reset-x, reset split, the floorplan check, SLVT share,
scan_en delay, leakage and the views passed. ``make cfg-reset`` is not in
this commit's list of own checks and ran from the later commit on the same
RTL (0 of 232 points failed).

Not checked
-----------

- The release run: ``make signoff`` began it after the record run and it
  was stopped, since the record run had failed; a release run started
  beside the record run was stopped as well. No release run of this RTL
  has ended.
- The slew miss has no cause or repair yet.
- The SRAMs' power and every path that touches them are estimates on the
  macros' typical views; the SRAMs have no layout in the GDS.
