ECO with the wire model, held clock wires and fanout buffers (run eco1c)
=======================================================================

Run ``eco1c``: ``make eco1`` on the build of run ``release-1.0`` with
eco/apply.tcl as in the commit that adds this record, except that the
router then held the non-default rules of the held nets off (an
``ECO_LEF_SPACING`` setting of flow/eco_route.tcl that this commit does not
keep, see below) and that the new registers took the leaf of the nearest
register. Then ``signoff run signoff/barite_srch_eco1.toml -j 14 --out
build/signoff/eco1c`` and the own checks. Threads: 8 for the routed ECO, 14
for the sign-off run.

What changed against run eco1b
------------------------------

- eco/apply.tcl read no wire model, so every estimate had wires of no
  capacitance (EST-0027 in the log of eco1b), and its slew repair judged
  pin loads alone. It now sources flow/wire_rc.tcl.
- A database net that feeds three or more new cells feeds them through a
  new BUFx4 beside its driver (25 nets; ``u_regs/ar_addr[0]`` had 53 new
  loads on its flop in eco1b).
- Hard placement blockages over every clock net's M2 wires and V1 and V2
  cuts (156,750 boxes) keep the new cells off them, so no held clock net is
  routed again. Run eco1b had routed 41 clock nets again, among them
  ``cfg_clk`` and ``clknet_0_cfg_root``, which made cfg_clk 6.6 ps later at
  the launch of the worst setup path.
- Repair of slew and capacitance, setup (20 ps margin) and hold (5 ps
  margin) on the changed nets, with the flow's wire model; database cells
  stay dont-touch but for those whose inputs a buffer may take over.
- A leaf whose registers launch a path within 150 ps of setup slack under
  the flow's constraints takes no new register (the first try of this run
  put them on the leaf of ``u_regs/cmd_code[1]``).

A first try of this run was stopped before routing: with the start's SPEF
read on top of the placement estimates, hold repair inserted no buffer and
left 16 endpoints at -12 ps; hold repair now runs on the estimates.

.. code-block:: text

   fanout buffers 25
   clock wire blockages 156750
   scan: 16 registers ahead of u_regs/irq_enable\[3\]$_SDFFE_PN0P_
   nets open to repair 820
   start cells resized by repair_design and restored 0
   repair buffers 13
   setup buffers 0
   hold buffers 22
   cells new to the database 531
   held nets routed again 804
   held clock nets routed again 0
   [INFO DRT-0199]   Number of violations = 1333.
   [INFO DRT-0199]   Number of violations = 179.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 92343 held wires equal the routed database
   eco1 route: 1337 s

The routed stage took 22.3 minutes, against 40.8 in eco1b.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 305 s
           fail pending/*: nothing fails under the pending row barite_srch_eco1:electrical: remove the row
   FAIL  clocks       24 of 27 items passed, 822 s
           fail slew/func/TT: 70.973 ps (at most 60), u_regs/threshold1_value[8]$_SDFFE_PN0P_/CLK; 17 of 17342 pins over
   FAIL  routing      5 of 6 items passed, 1124 s
           fail pending/*: nothing fails under the pending row barite_srch_eco1:routing: remove the row
   PASS  frozen       7 of 7 items passed, 211 s
   PASS  slack        66 of 66 items passed, 314 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL barite_srch_eco1 (not signed off): 26 passed; failed: routing, clocks, electrical, record; not applicable: antenna, rebuilt, levels, faults
   figures: cells_added=531 cells_removed=337 cells_resized=0 cells_moved=0 nets_rerouted=1869 setup_slack_ns=0.004283 hold_slack_ns=0.003982

The slew and capacitance misses of eco1 and eco1b are gone, and routing
has no violation (the corner spacing of eco1 did not come back). ``record``
has no rows of this configuration to compare with, since none were kept.

One check failed: the new registers took ``clknet_leaf_6_cfg_root``, the
leaf of the nearest register (``u_regs/irq_enable[3]``), whose buffer
stands at (65.4, 30.5) um while the new registers lie near (85, 50) um. The
leaf net, routed again with 16 more sinks, reached 71.0 ps of clock slew at
TT at the new sinks (limit 60). eco/apply.tcl now takes the allowed leaf
whose buffer is nearest (run eco1d).

Slack against release 1.0 (sign-off ``slack``, worst of each):

.. list-table::
   :header-rows: 1

   * - Check
     - release-1.0
     - eco1c
     - Path in eco1c
   * - setup, func SS
     - +8.9 ps
     - +4.3 ps
     - ``u_regs/cmd_code[1]`` to ``u_sched/ref_data[18]``
   * - setup, capture SS
     - +32.6 ps
     - +23.7 ps
     -
   * - hold, FF
     - +5.3 ps
     - +4.0 ps
     - ``u_replay0/pass_freq[8]`` to ``u_replay0/phase_step[8]``

The setup path is release 1.0's, on held wires; the launch clock arrives
3.9 ps later because the held cfg_clk nets carry more capacitance in the
extraction: ``clknet_1_1__leaf_cfg_root`` 6.61 to 8.75 fF and
``clknet_0_cfg_root`` 4.58 to 5.47 fF at FF, from new wires beside them.
In this run the router held the held nets to the LEF's spacing rather than
to their non-default rules (double spacing on the clock tree's nets), so
new wires could run at single spacing beside the clock trunks. The
corner spacing of eco1 lay beside ``u_cfg_cmux/func_leg``, which has no
non-default rule in the database, so that setting did not bear on it, and
the commit drops it.
