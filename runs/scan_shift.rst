Scan shift with every chain at once
===================================

Change
------

``make scan-shift`` used to shift chain k in part k mod 4, four Icarus
simulations side by side, with the scan inputs of the other twelve chains
held low. A fault that needs ones on a neighbouring chain, such as a short
between two chains, passed. The check now shifts all 16 chains in one
simulation. Every scan input takes its own pseudo-random stream, started
from the seed and the chain's index, and every scan output is compared with
what its chain's traced length and inversions predict. The chains are
still traced pin by pin from the netlist, so their lengths come from the
layout.

The run shifts for the longest traced chain plus 64 cycles, where the four
parts shifted 256 cycles past the longest chain of their part. Each flop of
the longest chain still carries 64 checked bits. A margin below 32 is
refused and the run gives no verdict, which fails the check.

Run on the release-1.0 final netlist
------------------------------------

The check ran on the netlist of release 1.0 (``6_final.v`` of the ECO),
with seed 1 and, side by side with it, seed 2::

   make scan-shift NETLIST=<release-1.0>/build/eco/results/6_final.v
   make scan-shift NETLIST=<release-1.0>/build/eco/results/6_final.v SCAN_SEED=2 \
     NETLIST_BUILD=build/tb/netlist_seed2

Both passed. The trace found the chains of the release record, 13 on
core_clk of 1,178 to 1,183 flops, 2 on cap_clk of 816 and 820 and 1 on
cfg_clk of 330, with all 17,291 scan flops on a chain.

.. code-block:: text

   scan shift: seed 1, 16 chains at once, 1247 cycles
   chain  6 length   330 invert 0 PASS, 917 bits
   chain 13 length   820 invert 0 PASS, 427 bits
   chain 14 length  1183 invert 1 PASS, 64 bits
   chain 15 length   816 invert 0 PASS, 431 bits
   simulation: 285 s
   scan shift: 16 passed, 0 failed

The four-part check ran once on the same netlist for comparison, also
16 passed. Its figures and those of the new check are wall-clock seconds
on the same machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - four parts
     - all chains at once
   * - simulations
     - 4, side by side
     - 1
   * - shift cycles
     - 1,435 to 1,439 a part
     - 1,247
   * - compile
     - 14 s
     - 14 s
   * - simulation
     - 156 s
     - 285 s (271 s when run alone)
   * - whole target
     - 175 s
     - 305 s
   * - processor time of the target
     - 610 s
     - 303 s

One simulation of all chains takes 1.8 times the wall-clock time of the four
parts and half their processor time, on one thread instead of four.

Bad inputs
----------

``make -j 2 scan-shift-fail`` ran both bad copies of the release-1.0 final
netlist side by side. Both failed as they must, and the target passed.

.. list-table::
   :header-rows: 1

   * - Case
     - Edit
     - Trace
     - Shift
   * - ``scan-shift-fail-broken``
     - SI of a middle flop of chain 3 moved onto the net before it, SE of a
       middle flop of chain 9 tied low
     - chain 3 forks, 591 scan flops on no chain
     - 14 passed, 2 failed
   * - ``scan-shift-fail-bridged``
     - first flop of chain 4 loads the OR of the scan inputs of chains 4
       and 5, its SE tied low
     - every chain whole
     - 15 passed, 1 failed

.. code-block:: text

   FAIL chain  3 core  length   588: forks at net u_corr1/g_lane[3].u_lane/_0339_ into ...
   chain  3 FAIL, not traced; output follows length 1178 invert 0
   chain  9 length  1178 invert 0 FAIL, 69 of 69 bits wrong from cycle 1178
   scan shift: 14 passed, 2 failed

   chain 4: u_corr0/g_lane[13].u_lane/g_word[3].chips[22]$_DFF_P_ loads the OR of the scan inputs of chains 4 and 5, its SE tied low
   chain  4 length  1178 invert 0 FAIL, 15 of 69 bits wrong from cycle 1184
   scan shift: 15 passed, 1 failed

The bridged copy was also given to the four-part check of the previous
commit, which passed it with 16 of 16, because chain 5's scan input stays
low while chain 4 shifts. ``SCAN_MARGIN=8`` on the good netlist ended with
``scan shift: no verdict`` and the target failed.

Not checked
-----------

The cell models have a fixed flop delay and no wire delay, so the check
shows the order and polarity of every chain, not shift timing. The chain
trace follows SI pins alone, and a fault on a scan enable or data pin is
found only by the shift. CI runs the check on the placed database on one
thread, and that has not been run or timed here.
