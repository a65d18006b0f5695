Reset synchronizers per domain: synthesis to global routing, and the tree's skew
================================================================================

Run ``r27a`` builds the RTL with the per-domain reset synchronizers (commit
1a8eb03, design review row 29) from synthesis to global routing in an empty
build folder, and tries the tree stage's skew repair on it (design review
row 28). No detailed route, ECO, threshold-voltage stage or sign-off run
has been made of this RTL.

Synthesis to placement
----------------------

``make place`` at the flow's 10 threads:

.. code-block:: text

   synth: 163 s
   floorplan: cells 11889 um2 (17624 flops), scan 1285, taps 40, macros 12640
   floorplan: box 299.70 x 199.80 um, notch 119.88 x 79.92 um, L area 50299 um2, utilization 51.4%
   global: 409 s
   place: 329 s

88,470 cells at synthesis (release-2.0: 88,472). The five new synchronizers
(``u_core_rst``, ``u_cap_core_rst``, ``u_cfg_core_rst``, ``u_cap_rst``,
``u_core_cap_rst``) have no asynchronous clear, so their ten flops are scan
flops (SDFHx1); each first stage is followed in its chain by its own second
stage. ``u_cfg_rst`` and the clock controllers' synchronizers keep
DFFASRHQNx1. Sign-off's ``crossings`` check, run alone on variant B's tree
database below (``signoff run --only crossings -D final=...``), passed.

Tree stage and global routing
-----------------------------

Each variant is ``make cts`` and the flow's ``do-5_1_grt`` from the same
placement; ``make clock-report`` reads the tree's database under placement
estimates, where the means lie above the targets, since routing brings them
down (runs/r20d.rst). The tree stage of E gave the same splits, pads, hold buffers
(931) and slack at 5 threads as at 10. Global routing ran at 10 threads, except for A (3) and F, I, J1 and J2
(4); G and H were judged at the tree stage only. J1 and J2 were built
after the record's first version, at 4 threads, in a build folder of their
own, beside the routing of F.

.. list-table::
   :header-rows: 1

   * - Variant
     - core_clk skew, SS / FF
     - min, max at SS
     - Setup after global route
   * - A: ``CTS_SKEW_REPAIR=0``
     - 94.6 / 68.2 ps
     - 388.1, 482.7 ps
     - +6.52 ps
   * - B: late branches split, early gates padded after the gate (run r20d's code)
     - 70.2 / 48.2 ps
     - 412.5, 482.7 ps
     - -28.39 ps, u_sched/u_entry1_gate's enable
   * - C: as B, the pad ahead of the gate
     - 70.5 / 47.6 ps
     - 412.2, 482.7 ps
     - -25.92 ps, the same enable
   * - D: as C, 36 late gates lifted one buffer, gates fed by cfg_clk not padded
     - 103.6 / 59.8 ps
     - 398.0, 501.5 ps
     - +5.17 ps
   * - E: as C, gates fed by cfg_clk not padded
     - 84.7 / 56.3 ps
     - 398.0, 482.7 ps
     - +5.71 ps
   * - F: as E, registers behind a gate counted at the leaf that clocks the gate
     - 80.7 / 56.3 ps
     - 398.0, 478.7 ps
     - +4.80 ps
   * - G: as F, a late delay buffer of the tree builder with too few leaves to split taken out
     - 82.4 / 54.1 ps
     - 398.0, 480.3 ps
     - not judged
   * - H: as F, every clock buffer counted as a leaf, so gated trees' branches are split too
     - 83.2 / 56.3 ps
     - 398.0, 481.2 ps
     - not judged
   * - I: as F, the gates fed by cfg_clk padded ahead with a BUFx2 (the others with a BUFx4)
     - 66.5 / 47.6 ps
     - 412.2, 478.7 ps
     - -25.66 ps, u_sched/u_entry1_gate's enable
   * - J1: as I, the registers behind those gates given HB2xp67 cells at their D pins up to 20 ps of hold slack, before the hold repair
     - 66.5 / 47.6 ps
     - 412.2, 478.7 ps
     - +3.85 ps
   * - J2: as J1 with HB4xp67 cells up to 15 ps (``CTS_SKEW_REPAIR=2``)
     - 66.5 / 47.6 ps
     - 412.2, 478.7 ps
     - +4.03 ps

Every variant routed globally without overflow (21% of the resources, M2
42%, 846,220 um of wire in D). cap_clk (skew 49.7 ps at SS) and cfg_clk
(11.3 ps) are the same in all.

Setup at u_sched's gate enables
-------------------------------

B and C lose setup on the command path from cfg_clk's u_regs/cmd_code to
the enables of u_sched's entry and reference gates. The gates' own clock
pins sit on a leaf of core_clk at about 290 ps at SS, while cmd_code is
launched at 471 ps (cfg_clk's 90 ps source latency included). Padding the
gates moves their registers (queue_entry0/1, ref_data) later, and the
cfg-to-core hold check at FF, against the offset's smallest value of 0 ps,
then needs more delay: hold repair put HB4xp67 cells on the decode cone
that also feeds the enables (C, at SS):

.. code-block:: text

    13   12.7  162.9  129.5  600.9 ^ u_regs/cmd_code[0]$_SDFFCE_PN1P_/QN (SDFHx1_ASAP7_75t_L)
    17   15.6  165.5  118.6  719.5 v u_regs/_1901_/Y (NOR2x1_ASAP7_75t_L)
     2    4.1   87.7  107.8  913.4 ^ hold11685/Y (HB4xp67_ASAP7_75t_L)
     1    0.8   28.8   83.4 1020.3 v u_sched/hold11686/Y (HB4xp67_ASAP7_75t_L)
     2    1.4   36.4   85.1 1131.2 v u_sched/hold11687/Y (HB4xp67_ASAP7_75t_L)
                48.1    4.4 1264.2 v u_sched/u_entry1_gate/u_icg/ENA (ICGx5_ASAP7_75t_L)
                             -25.9   slack (VIOLATED)

With the pad ahead of the gate (C) the enable check moves with the
registers, but hold repair added a third HB4xp67 and the path lost as much
again. With those gates unpadded (D) the same enable meets by +31.9 ps at
global route. So flow/branch_split.tcl pads no gate whose enable has a
path from cfg_clk (u_sched's entry0, entry1 and reference gates), and
their registers stay 46 to 38 ps before the mean: they are core_clk's
earliest in E and F. I padded them with the smallest buffer instead, which
gave 66.5 ps of skew but -25.66 ps at the same enable after global
routing, so a smaller pad does not spare the enable cone its hold buffers.

Hold at the padded gates' registers
-----------------------------------

OpenROAD's hold repair, as its public source reads (not checked against
the installed build), inserts a delay cell on a driver's net for all the
loads that lead to a hold miss, and judges the setup room of that group by
its best load. On u_sched's decode nets the loads toward the queue and
reference registers and those toward the gates' enables went together, so
the enables took the delay. In the tree database of I, the enables still
had 127.8 to 135.1 ps of hold slack at FF, so their own check never asked
for that delay; the registers' D pins did.

J1 and J2 give each of the 271 registers behind the three padded gates its
own delay cells at its D pin before the repair, round by round (at most
four a pin, only where the pin has over 100 ps of setup slack), until each
has the target's hold slack; the repair then finds those endpoints met:

.. code-block:: text

   J1 (HB2xp67, 20 ps): 271, 255, 223, 163 registers short in rounds 0 to 3, 912 cells; repair 947 hold buffers
   J2 (HB4xp67, 15 ps): 271, 215, 7, 0 registers short in rounds 0 to 3, 493 cells; repair 946 hold buffers
   F:                   no such cells; repair 941 hold buffers

At global routing (setup at SS, func, the flow's constraints, global-route
parasitics), the enables of u_sched's gates:

.. code-block:: text

   enable of           F (10 threads)   J2
   u_entry0_gate       +44.2 ps         +32.5 ps
   u_entry1_gate       +32.6 ps         +13.3 ps
   u_ref_gate          +105.7 ps        +91.4 ps
   u_start_gate        +182.3 ps        +181.7 ps

Hold after global routing's repair was +9.65 ps (J1) and +9.97 ps (J2).
The standard-cell area in the database after global routing (an OpenROAD
count of every cell but the macros, taps included, outside the flow) was
14,275.5 um2 in J1 and 14,264.1 um2 in J2, against 14,234.9 um2 in F's
10-thread build of this placement, so J2 costs about 29 um2. J2 is in the
flow as ``CTS_SKEW_REPAIR=2``; the default stays 1 (F), with which this
RTL's routed layout (runs r27b and r27c) is built, until a build with J2 is
routed and extracted. Once made an option, the tree stage with
``CTS_SKEW_REPAIR=1`` was run again on this placement at 4 threads and
gave F's figures (941 hold buffers, setup +0.72 ps and hold +10.01 ps
after the tree's repair), and with ``CTS_SKEW_REPAIR=2`` it gave J2's
(493 cells at the D pins in three rounds, 946 hold buffers, setup +0.31 ps
and hold +10.01 ps).

The late end
------------

The latest registers sit behind clock gates of u_corr1 (chip and reference
registers, 30 to 39 ps after the mean), whose gates hang on leaves of the
gates' tree that no branch split measured, since the split counted only
registers on a register-tree leaf. D lifted each gate whose registers were
all later than the mean by over 30 ps onto the net above its leaf; the 36
gates loaded those nets, and their other leaves came later (latest
u_pcs1/read_address[2] at 501.5 ps), so lifting was dropped. F counts each
gated register at the leaf that clocks its gate, which split one more
branch and brought the latest register from 482.7 to 478.7 ps. The late
branch left, ``delaybuf_24_core_clk``, is one of the tree builder's delay
buffers with three leaves, too few to split. G took such delay buffers out
(four of them in three rounds) and came out 1.7 ps worse than F, with the
latest register behind another of u_corr1's gates. H split 31 branches,
most of them the first buffers of u_corr1's small word-clock trees, each
within 5 um of its copy, and the latest register moved to u_pcs1
(rec_energy[0] at 481.2 ps). So F is the flow's setting
(``CTS_SKEW_REPAIR=1``, the default from this run on).

Not checked
-----------

- Skew is the tree stage's estimate. The clock report on a routed and
  extracted database, after the ECO's root pads, decides.
- Run r27b (runs/r27b.rst) routed variant F of this build, with the
  committed flow, and took it through the ECO, the threshold-voltage stage
  and the record run. No other variant was routed.
