THRESHOLD1 as a functional ECO on release 1.0's routed database
================================================================

Run ``eco1``: ``make eco1`` with eco/apply.tcl as at commit b783122 plus
the guides for released nets (below), on the build of run ``release-1.0``
(the same files, taken over with the stage stamps renewed for the
content-only hash), then the ECO's sign-off run and its own checks. Commit
e997ceb holds that script together with the repair of the changed nets,
which this run did not have. Threads: 8 for the synthesis and the routed
ECO, 10 for the sign-off run.

Cone comparison
---------------

The patched RTL synthesizes to 88,040 cells against release 1.0's 87,894.
Yosys orders its work by name, so the new names in srch_regs also
restructure srch_pcs and srch_replay, whose RTL did not change:

.. code-block:: text

   endpoints: 36875 start, 36907 new, 32 added, 0 removed, 1616 changed in structure
   endpoints: 1616 changed in structure, 638 of them meet changed RTL, 17 differ in simulation (16384 patterns, seed 1), 19 more are not proved equal
   plan: 16 registers and 454 cells added, 52 endpoints reconnected, 290 nets of the database reused
   plan check: 52 of 52 endpoints equal the new netlist in 16384 patterns

The 36 changed endpoints are the 16 bits of ``u_pcs1/scan_threshold``
(whose leaves move from THRESHOLD to THRESHOLD1), ``u_regs/axi_rdata[15:0]``
(the read of 0x058), and ``axi_rresp`` and ``axi_bresp`` (0x058 no longer
answers DECERR). Random simulation alone missed 19 of them, since a read of
0x058 is a 10-bit decode: Yosys's ``equiv_simple`` found them. With
``-undef`` it left 86 endpoints unproven, all of them equal in simulation,
so the proof runs without it. The 454 cells are mostly the 16 read-data
cones, which the new netlist builds with another structure.

Routing
-------

The first routed trial, on a scratch copy and then in ``make eco1``, kept
66 violations through every repair pass, 41 of them shorts on M2:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 66.
   Viol/Layer          M2     M3     V3
   Short               41      1      0
   eolKeepOut          12      3      0

The new cells lie in the gaps that fill had taken, under M2 wires of nets
that the ECO holds, so their pins had no access but through held wires.
The fix routes again every held net whose M2 wire or V1 or V2 via crosses a
new cell (844 nets). The final database keeps no guides, so a first fix
that only released those nets left them without guides and was stopped;
the released nets now get guides over the gcells of their old wire.

.. code-block:: text

   eco: 844 held nets cross the new cells on M2 and are routed again
   eco: 953 nets changed, 92259 wires held, 1686 nets with 91779 guides to route
   [INFO DRT-0199]   Number of violations = 1762.
   [INFO DRT-0199]   Number of violations = 181.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 92259 held wires equal the routed database
   eco1 route: 2438 s

The stage took 40.6 minutes at 8 threads, detailed routing about 36 of
them, peak 23.4 GB. No first try stopped with DRT-1231: the held copies drop
the cuts on tile edges (runs/drt_access.rst).

What the ECO changed
--------------------

Sign-off ``frozen`` against release 1.0's final database, with the removed
cells and the new registers' clock sinks listed under ``except`` (generated
from the ECO's report):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 107 s
   figures: cells_added=508 cells_removed=337 cells_resized=0 cells_moved=0 nets_rerouted=1932

.. list-table::
   :header-rows: 1

   * - Change
     - Count
   * - registers added (THRESHOLD1, SDFHx1 on clknet_leaf_6_cfg_root, ahead of ``u_regs/axi_rdata[26]`` in the cfg chain)
     - 16
   * - logic cells added
     - 455
   * - hold buffers added (16 endpoints of ``u_pcs1/scan_threshold`` at -61.2 ps before repair)
     - 37
   * - cells removed (gates left without loads, and the hold and repair buffers on them)
     - 337
   * - cells moved or resized
     - 0
   * - nets routed again, by sign-off's count (the ECO's log gives 953 nets with changed pins and 844 held nets over new cells)
     - 1,932

The picture runs/eco1_routed.png (``make eco1-layout-image``) shows the
macros and the 508 added cells, in three groups near the south edge of the
L's wide arm.

Timing and sign-off
-------------------

The record run of the ECO's configuration, ``signoff run
signoff/barite_srch_eco1.toml -j 10 --out build/signoff/eco1 --record``,
failed in two checks and passed the rest:

.. code-block:: text

   FAIL  electrical   1 of 19 items passed, 374 s
           fail slew/func/SS: 206 pins over; worst eco1_cell_147/B 1.016 ns (at most 0.32), eco1_cell_128/B 1.016 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst u_regs/ar_addr[0]$_DFF_P_/QN 66.88 fF (at most 46.08)
   FAIL  routing      4 of 5 items passed, 2628 s
           fail rules/Corner_Spacing/M5: 1 in .../routing/violations.txt: eco1_net_129 and u_cfg_cmux/func_leg at 64.404 36.534 um
   PASS  slack        66 of 66 items passed, 377 s
   PASS  frozen       7 of 7 items passed, 208 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  rtl          7 of 7 items passed, 1554 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF FAIL barite_srch_eco1 (not signed off): 27 passed; failed: routing, electrical; not applicable: antenna, rebuilt, levels, faults, record

No repair had run on the nets that the ECO changed, so the new read-data
cones, which share address decode nets across all 16 bits, drove their
inputs at up to 1.02 ns of slew, and ``u_regs/ar_addr[0]`` carried 66.9 fF.
The corner spacing lies between a new net and the cfg clock mux's leg net,
which has a non-default rule; the router held it to that rule and sign-off
to the LEF's spacing. The runs/signoff.csv rows that this run wrote were not
kept, since it failed.

Worst paths (sign-off ``slack``):

.. list-table::
   :header-rows: 1

   * - Check
     - release-1.0
     - eco1
     - Path in eco1
   * - setup, func SS
     - +8.9 ps
     - +8.2 ps
     - ``u_regs/cmd_code[1]`` to ``u_sched/ref_data[18]``
   * - setup, capture SS
     - above +8.9 ps
     - +3.1 ps
     - ``u_snap/capturing`` to ``u_regs/axi_rdata[0]``, through a new read-data cone
   * - setup, shift SS
     - +196.5 ps
     - +195.0 ps
     -
   * - setup, func and capture FF
     - +286.5 ps
     - +285.9 ps
     - ``res_ready`` to ``u_result/res_data[29]``
   * - hold, every mode FF
     - +5.3 ps
     - +2.9 ps
     - ``u_replay0/pass_freq[8]`` to ``u_replay0/phase_step[8]``
   * - hold, func SS and TT
     - +19.0 and +11.7 ps
     - +19.4 and +11.8 ps
     -

The ECO gave margin away in two places, though every slack is positive:
capture setup at SS through a new read-data cone, and hold at FF on a path
in u_replay0 that no edit touches. That path's nets are among the held nets
over new cells, which were routed again; this run did not show which one
moved.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - eco1
   * - cells at synthesis / placed
     - 87,894 / 93,248
     - 88,040 / 93,419
   * - cell area
     - 14,274 um2
     - 14,296 um2
   * - wire length
     - 645,342 um
     - 659,967 um
   * - power, func TT workload
     - 88.99 mW
     - 89.02 mW
   * - IR drop, VDD
     - 1.25%
     - 1.25%
   * - clock slew, TT
     - 46.8 ps
     - 54.2 ps
   * - insertion core / cap / cfg, SS (``make eco1-clock-report``)
     - 423.2 / 420.2 / 349.3 ps
     - 424.0 / 420.2 / 354.6 ps
   * - skew core / cap / cfg, SS (FF)
     - 65.0 (53.7) / 15.7 (12.9) / 15.2 (17.0) ps
     - 64.8 (53.6) / 15.7 (12.9) / 13.8 (12.1) ps
   * - core-to-cfg skew at the late offset, SS / FF
     - 28.6 ps at 90 ps / 30.4 ps at 45 ps
     - 32.3 ps at 90 ps / 27.7 ps at 65 ps
   * - register equivalence, RTL to layout (``rtl``)
     - 17,318 of 17,324 proved
     - 17,334 of 17,340 proved
   * - equivalence with the synthesized netlist (``equiv``)
     - passed
     - 17,343 of 17,343 registers proved
   * - mutants, coverage
     - 30/30, 20/20; 99.7% lines, 99.6% branches
     - 100%, 100% of control; 99.7% lines, 99.6% branches
   * - scan enables, latest (``make eco1-scan-enable``)
     - 17,557, 1,090.7 ps
     - 17,573, 1,091.0 ps (budget 8,019.9 ps)
   * - SLVT share (``make eco1-vt-share``)
     - 0%
     - 0% of 93,292 cells

Own checks on the ECO's database and the patched RTL, all passed: clock
report (insertion within 5%, skew within 80 ps in every domain),
``make eco1-scan-shift`` (16 of 16 chains at once, the cfg chain 346
flops), ``make eco1-pulse-count`` and ``make eco1-pulse-count-netlist`` (8 of
8 each), ``make eco1-reset-x``, ``make eco1-scan-enable``, ``make
eco1-vt-share``, and ``make eco1-plan-check-fail`` (the plan check fails on a
plan with one AND2 turned into an OR2). ``make eco1-views`` wrote the six
Liberty models, the LEF and the integration constraints, which are now
those of constraints/integration.

Repair of the touched nets
--------------------------

``eco/apply.tcl`` now marks every cell and net of the start database
dont-touch, except the nets that the ECO changed, and runs
``repair_design`` with the flow's 20% margins before hold repair, so that
only the new cells and the changed nets are repaired. Its run (``eco1b``)
repaired 2 slew and 1 capacitance violations with 7 buffers, among 796
nets open to repair, and then took the same 37 hold buffers. Its held nets
over new cells were 851, among them clock leaf nets such as
``clknet_leaf_118_core_root_regs``: releasing clock nets is a likely cause
of the TT clock slew rising from 46.8 to 54.2 ps in run eco1, and keeping
them held is the next thing to try. It routed clean (0 violations, held wires equal, 40.8 minutes) and
added 515 cells. A sign-off run of the changed checks only (``--only
electrical,slack,frozen,goals``, build/signoff/eco1b; the locked goals on
bench and area figures read as errors there, since those checks did not
run) gave:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 104 s
   fail slew/func/SS: 115 pins over; worst eco1_cell_349/B 0.4245 ns (at most 0.32)
   PASS  slack        66 of 66 items passed, 294 s
   figures: cells_added=515 cells_removed=337 cells_moved=0 nets_rerouted=1949

The capacitance miss is gone and the worst slew fell from 1.016 to
0.425 ns, but 115 pins remain over at SS: repair judged the changed nets
on placement estimates, and the routed wires are longer. Setup is +1.7 ps
at func SS (``u_regs/cmd_code[1]`` path, +8.9 ps in release 1.0), +10.3 ps at
capture SS, and hold +3.5 ps at FF on the same u_replay0 path. The run did
not reach routing, DRC, equivalence or the bench.

