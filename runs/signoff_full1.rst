First whole sign-off run
========================

The first whole run of ``signoff run signoff/barite_srch.toml`` (10 jobs)
judged the routed database of the second route (route2.rst), before the
ECO, in all three modes at SS, TT and FF. Its verdict was SIGNOFF FAIL: 21
checks passed and 8 failed. Setup was met everywhere, and DRC, LVS (the
flow's GDS traced to the cells' pins, since the kit has no LVS deck),
routing, equivalence, crossings and the bench on both netlists passed.

.. code-block:: text

   SIGNOFF FAIL barite_srch (not signed off): 21 passed; failed: rtl, structure, power, ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... die_area_um2=59880 core_area_um2=59611 cell_area_um2=14322 wire_length_um=6.9538e+05 period_ns=1 setup_slack_ns=0.052558 hold_slack_ns=-0.01475 ...

.. list-table::
   :header-rows: 1

   * - Check
     - What failed
     - Cause
     - Fix
   * - slack
     - hold, up to -11.3 ps at FF (52 endpoints, the banks' write data) and
       -14.8 ps at SS (4 endpoints)
     - hold was repaired once, after the tree, under placement estimates
     - hold repair at a 5 ps margin against the extracted wires (eco.rst)
   * - clocks
     - tree: core_clk and cap_clk drive the controllers' ten registers with
       no tree cell; slew at TT up to 127 ps at 187 register clock pins
       (limit 60 ps)
     - the controller nets were unbuffered after the tree
       (clock_tree2.rst); six leaves of 40 sinks within 80 um were too
       weak
     - a buffer at each clock pin and larger leaf buffers (eco.rst)
   * - electrical
     - data slew up to 518 ps at 70 pins (limit 320 ps), mostly long scan
       hops; 14 ports with no buffer (the three clock pins, scan_in[12] and
       ten scan_out pins)
     - the chains are stitched after placement's buffering, and the
       clock pins lost their buffers with the controller nets
     - a buffer at each such port and at the driver of each slow net
       (eco.rst)
   * - structure
     - the two low bits of axi_awaddr and axi_araddr are unread
     - registers sit at 32-bit offsets
     - listed under ``[[allow]]`` with that reason
   * - power, ir
     - the workload ran cap_clk at 0.508 ns, a quarter of its period, so
       no power and no drop were computed
     - the bench drives captures fast unless told otherwise
     - ``[power] workload`` passes ``+nominal_captures``
   * - rtl
     - 366 of 17,308 registers not proved against the RTL
     - 12 RTL registers (``u_snap.owner``) and 6 netlist registers named by
       synthesis (``u_replay0._15035_``) have no partner, so every register
       that reads them stays undecided; the final netlist is proved equal to
       the synthesized one (equiv)
     - synthesis that keeps register names; not done in this run
   * - record
     - runs/signoff.csv had no row
     - first whole run
     - the next whole run is made with ``RECORD=1``

The 67,901 DRC markers that the check counts all lie in the 21 rules that
stock blocks of the kit break too, and the check passed.

With the unread address bits listed and the workload run at the nominal
capture period, ``signoff run --only structure,power,ir`` on the same
database passed all three: 89.3 mW on the workload's back-to-back passes
(56.4 mW of it the banks at the specification's 3 and 2 mW), and a static
drop of 5.4 mV (0.78%) fed over the 14 M9 supply pin shapes of each net.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 34 s
   PASS  power        5 of 5 items passed, 1504 s
   PASS  ir           2 of 2 items passed, 1694 s
   figures: power_mw=89.289
