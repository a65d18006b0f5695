Scan chains restitched by clock leaf
====================================

Cause
-----

The chains are stitched at global placement, before the clock tree exists,
so the stitched order knows nothing of the leaves. On trial B's tree 5,877
of the 17,275 shift hops joined two leaves, and hold repair after the tree
reported 6,248 buffers at 2,381 endpoints. Of the 3,040 buffers still named
``hold*`` on trial B's database, 1,603 (116.9 um2) sat on scan-chain hops
(counted as in the hold buffers by class record). Every buffer found on a
scan hop sat on a hop between two leaves, and no hop within one leaf had
one.

Fix
---

flow/scan_restitch.tcl is sourced by flow/post_cts_repair.tcl once the
constraints are read against the built tree, just before hold repair. It
traces each chain from its scan_in buffer through buffers and inverters to
its scan_out buffer and orders the chain again. The flops and the length of
every chain, its scan pins and pin buffers, its domain and the rule that a
synchronizer's first stage is followed by its second stage stay as
scan_stitch.tcl made them. Only SI pins and the scan_out buffer's input are
reconnected. The buffers that placement had put on the old hops and that
drive nothing afterwards are removed (285 cells).

The flops of one leaf are kept together, and the leaves are put in order
along the chain from its scan_in buffer to its scan_out buffer, starting
from each leaf's median place in the stitched order. Inside a leaf the flops
follow the nearest one first, and both orders are then improved by moving
runs of up to three.

The first versions ordered the leaves by distance, with a penalty for a
join whose capture clock is later, and brought the joins between leaves
down to 1,945, yet left more SI pins under the repair margin than the
stitched order did. Each version was checked on trial B's tree database with
the hold buffers of the scan hops taken off, at the fast corner with
placement parasitics, in an OpenROAD session that is not part of the flow.

.. list-table::
   :header-rows: 1

   * - Order (trial B tree, hold buffers off the scan hops)
     - Hops across leaves
     - SI pins under 10 ps hold slack
   * - as stitched
     - 5,877
     - 1,126
   * - leaves by distance, 4 um per ps of later capture clock
     - 1,945
     - 1,271
   * - leaves by distance, 5 um per ps of later capture clock and derate
     - 1,945
     - 1,365
   * - leaves by distance and the hop length that hold needs (flow)
     - 1,945
     - 240

Hops inside one leaf kept at least 11.2 ps of hold slack. The slack of a
hop that joins two leaves, taken over the 1,945 joins of the third order
above, fitted closely (3.1 ps residual) to 14.8 ps, less 1.08 ps per ps by
which the capture clock is later, less 0.074 ps per ps of clock path below
the last net that the two leaves share (the 5% early and late derate of the
constraints, on both branches), plus 0.62 ps per um of hop. The joins of
that order had become short hops between near neighbours (median 2.3 um),
so they lost the wire delay that had covered the longer hops of the stitched
order. The script therefore takes from this fit the hop length that each
join needs for 15 ps of slack. Leaves are ordered by distance plus three
times that length, and the first flop of each leaf is taken at least that
far from the last flop of the leaf before, where the leaf allows. The joins
of the final order have a median hop of 6.5 um.

The constants were fitted on trial B's own tree, which is also the trial
below. How well they hold for another placement is not known.

Trial at the tree
-----------------

The tree stage was run from trial B's placed database (3_place.odb,
3_place.sdc, 1_2_yosys.v copied in) with the hooks and settings of
flow/closure.mk and 4 threads, in 886 s.

.. code-block:: text

   [INFO FLW-0030] scan chain 14: 1183 flops on 32 leaves, 843 hops across leaves before, 33 after, hop wire 12165 um before, 2284 um after
   [INFO FLW-0031] scan chains: 5877 hops across leaves before, 1945 after, hop wire 88422 um before, 52452 um after, 285 hop cells removed
   [INFO RSZ-0046] Found 1574 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5294 hold buffers.
   worst slack max 58.24
   worst slack min 10.00

The buffer counts by class come from an OpenROAD session on each tree
database that is not part of the flow. Hop wire is the sum of the
centre-to-centre distances between consecutive flops.

.. list-table::
   :header-rows: 1

   * - At the tree
     - Trial B
     - Restitched
   * - hops across leaves
     - 5,877
     - 1,945
   * - scan hop wire
     - 88,422 um
     - 52,452 um
   * - hold endpoints reported by the repair
     - 2,381
     - 1,574
   * - hold buffers reported by the repair
     - 6,248
     - 5,294
   * - buffers named ``hold*`` on the database
     - 3,040 (221.6 um2)
     - 1,786 (130.2 um2)
   * - of which on scan-chain hops
     - 1,603 (116.9 um2)
     - 340 (24.8 um2)
   * - of which on register data
     - 814 (59.3 um2)
     - 823 (60.0 um2)
   * - of which other
     - 623 (45.4 um2)
     - 623 (45.4 um2)
   * - scan hops with a buffer or inverter
     - 1,220
     - 227
   * - standard cells
     - 93,758 (14,290.5 um2)
     - 92,519 (14,179.2 um2)
   * - worst setup / hold after repair, placement parasitics
     - +58.24 / +10.00 ps
     - +58.24 / +10.00 ps

The repair still reports 5,294 buffers where only 1,786 remain named
``hold*``. As in trial B, where the rest went has not been traced, so the
area is given for the named buffers only.

Scan shift
----------

``make scan-shift`` was run on the restitched tree database
(``NETLIST=build/closure/results/4_cts.odb``). The trace found every chain
with its stitched length and domain, and all 16 chains shifted (compile
22 s, simulation 442 s). The simulation uses the cell models with a fixed
flop delay, so it checks the order and polarity of each chain, not its
timing.

.. code-block:: text

   chain 14 core  length  1183 inverters 0
   scan flops: 17291, 17291 on chains, 0 on none
   synchronizer first stages: 8
   chain 14 length  1183 invert 1 PASS, 256 bits
   scan shift: 16 passed, 0 failed

``make scan-shift-fail`` on the same database still failed as it must: the
copy with chain 3 forked and a scan enable of chain 9 tied low gave 14
passed and 2 failed, chain 3 in the trace and chains 3 and 9 in the
simulation.

Not checked
-----------

The restitched tree has not been routed, so neither the routed hold nor the
sign-off run has seen it. Hold slack and hop wire here come from placement
parasitics and placement distances. The hop-length fit comes from the same
tree that the trial judges. tb/scan_shift_tb.sv and the chain trace read the
chain order from the netlist, so neither needed a change. A leaf whose
registers show no clock arrival at the fast corner would be ordered by
distance alone, and the script does not report such leaves.
