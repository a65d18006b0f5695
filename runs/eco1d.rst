The ECO on the leaf nearest its buffer (run eco1d)
==================================================

Run ``eco1d``: eco/apply.tcl as committed with this record, run by the
flow's ``run`` target with the arguments of ``make eco1`` (folder
/var/cache, then taken into build/eco1 with the stage stamps renewed), on
the build of run ``release-1.0``. Then ``signoff run
signoff/barite_srch_eco1.toml -j 12 --out build/signoff/eco1d`` and the own
checks (``make eco1-clock-report eco1-vt-share eco1-scan-enable
eco1-scan-shift eco1-pulse-count-netlist eco1-views eco1-layout-image``;
``eco1-reset-x`` and ``eco1-pulse-count`` read the patched RTL only and
passed in run eco1c). Threads: 8 for the routed ECO, 12 for the sign-off
run.

Against run eco1c, two changes:

- The new registers take the allowed cfg_clk leaf whose buffer is nearest
  (``clknet_leaf_0_cfg_root``, buffer at (75.8, 53.2) um, about 13 um from
  them), where eco1c took the leaf of the nearest register
  (``clknet_leaf_6_cfg_root``, buffer 40 um away, 71.0 ps of clock slew at
  TT).
- The router keeps the held nets' non-default rules, as release 1.0's ECO
  does.

.. code-block:: text

   fanout buffers 25
   added registers 16
   added cells 480
   reconnected endpoints 52
   removed cells 337
   clock wire blockages 156750
   leaf clknet_leaf_1_cfg_root launch setup slack 98.9 ps (not used)
   scan: 16 registers ahead of u_regs/threshold_value\[2\]$_SDFFE_PN0P_
   nets open to repair 820
   start cells resized by repair_design and restored 0
   repair buffers 13
   setup buffers 0
   hold buffers 22
   cells new to the database 531
   held nets routed again 804
   held clock nets routed again 0
   [INFO DRT-0199]   Number of violations = 1382.
   [INFO DRT-0199]   Number of violations = 131.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 0.
   eco: detailed routing left 0 violations
   eco: 92343 held wires equal the routed database

The routed stage took about 42 minutes, its first half beside the sign-off
run of eco1c at 14 threads (eco1c alone: 22.3 minutes).

Sign-off
--------

With the two pending rows of the ECO's configuration still in place:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 282 s
           fail pending/*: nothing fails under the pending row barite_srch_eco1:electrical: remove the row
   FAIL  routing      5 of 6 items passed, 1292 s
           fail pending/*: nothing fails under the pending row barite_srch_eco1:routing: remove the row
   PASS  slack        66 of 66 items passed, 287 s
   PASS  clocks       27 of 27 items passed, 1471 s
   PASS  frozen       7 of 7 items passed, 193 s
   PASS  drc          3 of 3 items passed, 2064 s
   PASS  gatesim      24 of 24 items passed, 2131 s
   PASS  goals        8 of 8 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL barite_srch_eco1 (not signed off): 27 passed; failed: routing, electrical, record; not applicable: antenna, rebuilt, levels, faults

Both pending rows only ask to be removed: no slew, capacitance or routing
miss is left. They are removed. ``record`` has no rows of this
configuration in runs/signoff.csv to compare with.

.. code-block:: text

   electrical slew/func/SS 0 pins over; worst eco1_cell_391/B 0.3019 ns (at most 0.32)
   electrical capacitance/func/SS 0 pins over; worst u_regs/_3153_/Y 11.08 fF (at most 23.04)
   clocks slew/func/TT 47.764 ps (at most 60), u_regs/threshold1_value[2]$_SDFFE_PN0P_/CLK; 0 of 17342 pins over
   rtl registers 17334 of 17340 registers' next states proved equal to the RTL
   equiv registers 17343 of 17343 registers' next states proved equal to the synthesised netlist
   figures: cells_added=531 cells_removed=337 cells_resized=0 cells_moved=0 nets_rerouted=1876

What the ECO changed
--------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Count
   * - registers added (THRESHOLD1, SDFHx1 on ``clknet_leaf_0_cfg_root``, ahead of ``u_regs/threshold_value[2]`` in the cfg chain)
     - 16
   * - logic cells added (the plan's new cones)
     - 454
   * - fanout buffers beside database drivers, repair buffers, hold buffers
     - 25, 13, 22
   * - ties
     - 1
   * - cells removed (gates left without loads, and the buffers on them)
     - 337
   * - cells moved or resized
     - 0
   * - nets routed again, by sign-off's count (the ECO's log: 974 nets with changed pins and 804 held signal nets over new cells)
     - 1,876

runs/eco1_routed.png marks the 531 added cells.

Worst paths (sign-off ``slack``):

.. list-table::
   :header-rows: 1

   * - Check
     - release-1.0
     - eco1d
     - Path in eco1d
   * - setup, func SS
     - +8.9 ps
     - +10.8 ps
     - ``u_regs/cmd_code[1]`` to ``u_sched/ref_data[18]``
   * - setup, capture SS
     - +32.6 ps
     - +32.6 ps
     - ``u_regs/cmd_code[1]`` paths
   * - setup, shift SS
     - +196.5 ps
     - +194.8 ps
     -
   * - setup, func and capture FF
     - +286.5 ps
     - +286.2 ps
     - ``res_ready`` to ``u_result/res_data[29]``
   * - hold, every mode FF
     - +5.3 ps
     - +3.7 ps
     - ``u_replay0/pass_freq[8]`` to ``u_replay0/phase_step[8]``
   * - hold, func SS and TT
     - +19.0 and +11.7 ps
     - +19.5 and +11.9 ps
     -

Hold at FF gave 1.6 ps away on a path that no edit touches, with its data
path and its leaf wires held: the capture clock of
``u_replay0/phase_step[8]`` arrives 2.8 ps later and the launch 1.2 ps
later, because two held core_clk trunk nets read more capacitance in the
extraction, ``clkbuf_2_0_1_core_root_regs`` 25.3 to 27.5 fF and
``clkbuf_4_0__f_core_root_regs`` 66.2 to 68.7 fF (slow), from new wires
beside them. The next ECO would keep new routes off the held clock trunks
(or add a hold buffer on this path); this run does neither.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - eco1d
   * - cells at synthesis / placed
     - 87,894 / 93,248
     - 88,040 / 93,442
   * - cell area
     - 14,274 um2
     - 14,298 um2
   * - wire length
     - 645,342 um
     - 654,488 um
   * - power, func TT workload
     - 88.99 mW
     - 89.01 mW
   * - IR drop, VDD
     - 1.25%
     - 1.25%
   * - clock slew, TT
     - 46.8 ps
     - 47.8 ps
   * - data slew, worst
     - 298.9 ps (FF)
     - 301.9 ps (SS, a new read-data cone)
   * - insertion core / cap / cfg, SS (``make eco1-clock-report``)
     - 423.2 / 420.2 / 349.3 ps
     - 423.5 / 420.2 / 351.9 ps
   * - skew core / cap / cfg, SS (FF)
     - 65.0 (53.7) / 15.7 (12.9) / 15.2 (17.0) ps
     - 64.7 (53.5) / 15.7 (12.9) / 16.6 (17.5) ps
   * - core-to-cfg skew at the late offset, SS / FF
     - 28.6 ps at 90 ps / 30.4 ps at 45 ps
     - 33.8 ps at 90 ps / 26.7 ps at 65 ps
   * - scan enables, latest (``make eco1-scan-enable``)
     - 17,557, 1,090.7 ps
     - 17,573, 1,089.8 ps (budget 8,018.8 ps)
   * - SLVT share (``make eco1-vt-share``)
     - 0%
     - 0% of 93,315 cells

Own checks on this database, all passed: clock report (insertion within 5%,
skew within 80 ps in every domain), ``make eco1-scan-shift`` (16 of 16
chains at once), ``make eco1-pulse-count-netlist`` (8 of 8),
``make eco1-scan-enable``, ``make eco1-vt-share``, and ``make eco1-views``
(six Liberty models, each mode and corner in a session of its own, the LEF
and the integration constraints, which constraints/integration now holds).
