Routed ECO
==========

The first whole sign-off run (signoff_full1.rst) left hold misses of a few
picoseconds, slow clock and data edges, unbuffered ports, and a tree that
reaches its registers 30 ps earlier than its target once the routing is
extracted, since the tree was padded against placement estimates. These are
mended on the routed database by ``flow/eco.tcl`` (``make eco``), which
holds every placed cell, adds or resizes only the cells below, legalizes
them, destroys the wires of the nets that they touch and routes those again
incrementally. It then writes a new fill database, from which the flow's
final report, extraction and GDS run again in build/eco.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - a BUFx12f at each clock pin, so that no clock pin drives the
       controllers' registers directly
     - 3
   * - a BUFx4 at every other port that met logic directly (scan_in[12] and
       ten scan_out pins)
     - 11
   * - root pads against the extracted means (core_clk 388.7 ps, cap_clk
       387.4 ps, cfg_clk 354.2 ps)
     - 1 on core_clk, 1 on cap_clk
   * - a BUFx4 at the driver of every net with an edge over 300 ps at SS
     - 62
   * - the next larger buffer at each clock leaf with an edge over 80 ps at
       SS
     - 6 leaves, to BUFx24
   * - hold repair at a 5 ps margin against the flow's extraction
     - 222 buffers for 282 endpoints

.. code-block:: text

   eco: 62 nets and 6 clock leaves with slow edges
   eco: core_clk mean insertion 388.7 ps extracted, 34.2 ps added by its port buffer and 1 pads (target 420)
   eco: cap_clk mean insertion 387.4 ps extracted, 25.3 ps added by its port buffer and 1 pads (target 420)
   [INFO RSZ-0046] Found 282 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 222 hold buffers.

The delay that the port buffer adds was read at the first tree buffer under
placement estimates, and for cfg_clk it read 0 ps, so that figure is not
trusted. The clock script on the final database gives the real insertion
below.

A first try at a hold margin of 20 ps found 15,426 endpoints and had placed
10,300 buffers when it was stopped. With the flow's extraction, 160
endpoints lay below 0 ps, 414 below 5 ps and 1,351 below 10 ps, and the
worst at the banks' write data (-11.25 ps at FF) equalled sign-off's.

Result
------

Incremental global routing took the new nets without overflow, but detailed
routing did not converge and then stopped. The first pass over the whole
block left 2,922 violations, the second 1,740, and the third was at 1,700
when the router stopped on a pin that it could not reach.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2922.
   [INFO DRT-0199]   Number of violations = 1740.
   [ERROR DRT-1231] Pin u_corr0/g_lane\[14\].u_lane/g_word\[3\].chips\[1\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 235 DRT-1231

No database came out of the ECO, so the sign-off run and the views still
read the database of the gds stage, and every miss of signoff_full1.rst
stands. The failing pin's net is a scan enable that the ECO did not touch.
The next attempt destroys the wires of the nets around each new cell as
well, and takes fewer new cells at a time: the 62 slow-net buffers were
placed at their drivers, inside the densest rows.

Why the whole block was routed again
------------------------------------

The ECO's log shows that the router read guides for every net (975,164
guides, 94,727 nets) and assigned tracks to all of them, so it routed the
whole block again, at 20 minutes a pass and 38 GB at 10 threads. The same
happens on the flow's small example design (gcd): a fresh session with three
new buffers routes all of its nets again, and so does a second
``detailed_route`` in the session that routed the design first. Clearing the
guides of the untouched nets made the router route only the 6 changed nets,
but its violations grew from 4 to 54, because its passes over all nets still
ripped up the untouched routed nets and had no guides to route them by.

Routing only the changed nets
-----------------------------

This build of the detailed router treats a net as fixed when its wire's
paths are FIXED, never rips it up, and then runs every pass incrementally,
routing only the nets that have guides and no wire. ``flow/eco_route.tcl``
uses that. The nets whose pins changed (compared pin by pin before and after
the edits) lose their wires. Every other wire is handed to the router as a
FIXED copy without guides, and the original wire is put back afterwards and
compared with a snapshot taken before the edits. The ECO stops if a held wire
differs or if the router leaves violations. The two incremental passes run
in tiles of 21 gcells, which kept memory at 20 GB at 4 threads on the whole
block, against 37.7 GB with the router's default tiles.

.. list-table::
   :header-rows: 1

   * - gcd, 2 threads
     - Nets changed / held
     - Guides
     - Violations by pass
     - Other wires changed
   * - fresh session, nothing held
     - 6 / none
     - 3,008
     - 9, 4, 4, 0
     - 6 of 428
   * - held, 3 buffers
     - 6 / 428
     - 42
     - 1, 0
     - 0
   * - held, 12 buffers, 21-gcell tiles
     - 24 / 419
     - 183
     - 4, 0
     - 0

Both stops were seen on bad inputs there: one untouched wire replaced before
routing gave "1 held wires differ", and routing stopped after the first pass
gave "left 1 violations". The router's own count is trusted at the end; on
gcd a single pass with the default tiles reported 0 while ``check_drc``
found 5, so both passes are kept. ``-no_pin_access`` fails (DRT-0218) on the
new cells' nets, so pin access (about 10 minutes on the block) is paid on
every ECO.

On rebuild1's database (4 threads) the repairs took about 4 minutes (2 slow
nets, 5 clock leaves resized, 84 hold buffers) and left 184 changed nets and
95,547 held wires with 2,562 guides. The two passes took 25 minutes each
(19.7 and 20.0 GB) and left 129 and then 7 violations. That run was stopped
by its memory watch when a detailed route of 35 GB started beside it.

Trial D
-------

``make eco`` on trial D's routed database (runs/trial_d.rst), at 4 threads,
finished in 69 minutes with a clean route.

.. code-block:: text

   eco: 1 nets and 0 clock leaves with slow edges
   eco: core_clk mean insertion 422.4 ps extracted, 0.0 ps added by its port buffer and 0 pads (target 420)
   eco: cap_clk mean insertion 443.7 ps extracted, 0.0 ps added by its port buffer and 0 pads (target 420)
   eco: cfg_clk mean insertion 349.9 ps extracted, 25.2 ps added by its port buffer and 1 pads (target 350)
   [INFO RSZ-0046] Found 6 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   eco: 16 nets changed, 93651 wires held, 16 nets with 358 guides to route
   eco: detailed routing left 0 violations
   eco: 93651 held wires equal the routed database

The two incremental passes took 23.7 and 25.6 minutes and peaked at 19.3
and 20.8 GB, and pin access about 10 minutes more. The ECO reads the flow's
constraints, so it did not see the shift hold misses at the DFE inputs that
sign-off found on the same database, and it cannot take cap_clk's insertion
down, since pads only add delay. Its database was not run through sign-off
or the own checks; the sign-off configuration, the views and the own checks
still read the gds stage's database, and moving them to the ECO's database
is the next step.

Stop on a held net's pin (rebuild2)
-----------------------------------

In rebuild2 (runs/rebuild2.rst) the ECO changed 28 nets and held 93,749
wires, and detailed routing stopped 10 minutes into its first pass, at 8
threads:

.. code-block:: text

   eco: 28 nets changed, 93749 wires held, 28 nets with 212 guides to route
       Completing 80% with 5 violations.
   [ERROR DRT-1231] Pin u_regs/pass_start1\[8\]$_SDFFE_PN0P_/SE does not have access point
   Error: eco.tcl, 210 DRT-1231

The pin's net (net9515, a scan enable branch of 26 pins) was not changed
and was held. A session that repeated the ECO's edits without routing
listed the 28 changed nets and the cells within 3 um of the pin: none of
the 12 hold buffers, the slew buffer or the cfg_clk pad is among them. The
stop comes from inside a routing pass, so a retry around ``detailed_route``
in the same session, tried first, did not catch it and the stage stopped in
the same place (second attempt, same pin).

``flow/eco_tries.sh`` now runs the stage up to three times. When a try
stops on DRT-1231, the pin goes into ``build/eco/release_pins.txt``, and in
the next try the net on that pin loses its wire as well and is routed again
along the guides that the routed database keeps for it
(``flow/eco_route.tcl``). A stop on any other error, or again on a released
pin, fails the stage. The third attempt in rebuild2 started with the pin
already in the list.

The stop came from a cut in net9515's held wire on an edge of the ECO's
tiles, and the ECO now copies such cuts with the default extension
(:doc:`drt_access`).
