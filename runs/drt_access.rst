Held pin without access point in the routed ECO
===============================================

The routed ECO (:doc:`eco`) holds every wire that its edits do not touch
and hands it to the detailed router as a FIXED copy without guides
(``fixed_copy`` in ``flow/eco_route.tcl``). Its first incremental pass runs
in tiles of 21 gcells (11,970 nm) from the die's corner, its second in the
same tiles shifted by 10 gcells. In rebuild2 and release 1.0, which share
trial D's placement, the first try of every ECO stopped about 10 minutes
into the first pass at the SE pin of ``u_regs/pass_start1[8]``, a scan flop
whose enable net (net9515) no edit touches. ``flow/eco_tries.sh`` then
released that net, and the second try routed clean, at a cost of about 25
minutes. This record finds the cause and mends it in the copy of the held
wires.

.. code-block:: text

   eco: 24 nets changed, 93751 wires held, 24 nets with 173 guides to route
       Completing 80% with 5 violations.
   [ERROR DRT-1231] Pin u_regs/pass_start1\[8\]$_SDFFE_PN0P_/SE does not have access point
   Error: eco.tcl, 215 DRT-1231

Cause
-----

The stop does not come from a shape over the pin. The held wire of net9515
reaches the pin on M2 from the left, and where one of the flow's own
routing tiles ended it is cut in two on the gcell line x = 95,760 nm. The
first piece ends there square (extension 0), and a second piece of 9 nm
starts at the same point and ends on the pin's access point at x = 95,769
nm. The same gcell line is an edge of the ECO's first-pass tiles (8 x
11,970 nm), and it crosses the pin's M2 strip.

.. code-block:: text

   SE pin of u_regs/pass_start1[8] (SDFHx1_ASAP7_75t_L, MX at 95526 62640)
     M2 95737 62856 96755 62874, M1 columns at x 95742-95760 and 96732-96750
     preferred access point M1 (96741, 62721), pin access index 2, the same
     in the routed database and in the ECO's database
   net9515, wire on M2 at the pin
     PATH M2 (95481, 62865) to (95760, 62865) extension 0
     PATH M2 (95760, 62865) to (95769, 62865) extension 0

In an incremental pass the router finds a held net's pins in a tile from
the square ends of its wire inside that tile, edges included, and it stops
with DRT-1231 when such a pin has no access point inside the tile (the
worker's net set-up in OpenROAD's detailed router). The cut end on the edge
therefore joins the SE pin to net9515 in the tile on the left, and the pass
stops when it reaches that tile. The stop shows that none of the pin's
access points lies at or left of the edge. The second try released net9515,
so its new wire no longer carried the cut.

The edits play no part. A session on the routed database that makes no
edit, holds the wires of the nets with pins within 30 um of the pin
(``scripts/eco_window_route.tcl``), drops all others and runs the ECO's two
passes stops in the same way. That also rules out the other suspects. No
cell is new or moved there, no fill is placed, ``eco_route.tcl`` makes no
blockage, the held nets stay regular nets with FIXED paths, and pin access
is computed again in each session. The pin's preferred access point and
index are the same in the routed database and in the ECO's.

``scripts/held_split_ends.py`` lists such cuts in a routed database. In the
gds stage's database of release 1.0, 1,596 square ends share their point
with another piece of their wire, all of them in line with that piece and
on a pin of their net. Twelve of them lie on a vertical gcell line. Eleven
are on lines 7k + 2 and the one on the SE pin is on line 168 (7 x 24),
which fits cuts where the flow's 7-gcell routing tiles ended. Only the one
on the SE pin lies on an edge of the ECO's passes. In the ECO database of
release 1.0, where net9515 was routed again, none does.

.. code-block:: text

   93763 wires, 1596 square cut ends shared with another piece (12 on a gcell line, 0 at a corner),
     1596 of them on a pin of their net, 1 also on a tile edge of the ECO's passes (tile 21 gcells, offsets 0,-10)
   net9515 u_regs/pass_start1\[8\]$_SDFFE_PN0P_/SE (SDFHx1_ASAP7_75t_L MX): cut end M2 (95760, 62865)
     on a tile edge of pass 1, preferred access point M1 (96741, 62721)

Fix
---

``fixed_copy`` now gives a square cut the default extension (half the
wire's width) where another piece of the same wire starts or passes at the
same point of the same layer and the point lies on a gcell line. All 12
such cuts continue in line, so the extension lies within the next piece and
the held shape does not change. The cut end no longer counts as a pin
connection, and the pin joins its net only in the tile that holds its
access point. The original wires are put back after routing as before, so
the database keeps the cut. ``ECO_KEEP_CUTS=1`` gives the copies of
release 1.0.

``scripts/eco_copy_check.tcl`` copies every wire of a database as the ECO
does and compares the copy with the wire item by item. On the gds stage's
database of release 1.0 the copies differ only at the 12 cuts. The check
fails with the copy of release 1.0, where all 12 cuts keep extension 0.

.. list-table::
   :header-rows: 1

   * - Run
     - Copy
     - Result
   * - ``eco_copy_check.tcl``
     - fixed
     - PASS, 12 cuts with the default extension, no other difference
   * - ``eco_copy_check.tcl``
     - ``ECO_KEEP_CUTS=1``, and the script of release 1.0
     - FAIL, the 12 cuts keep extension 0
   * - ``eco_window_route.tcl``, 4 threads
     - script of release 1.0
     - DRT-1231 at the SE pin at 80 to 90% of the first pass (12.7 min)
   * - ``eco_window_route.tcl``, 4 threads
     - fixed
     - both passes with 0 violations (15.9 min)

Routed ECO with the fixed copy
------------------------------

The ECO of ``flow/eco.tcl`` ran once more on the gds stage's database of
release 1.0 (its database, constraints and parasitics, copied into the
build) with the fixed copy, at 4 threads. It ran as a single try with an
empty release list, without the final report and GDS. Its edits came out
as in release 1.0 (24 nets changed, 93,751 wires held, 173 guides), and the
first try routed to the end.

.. code-block:: text

   eco: 24 nets changed, 93751 wires held, 24 nets with 173 guides to route
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0267] cpu time = 01:29:13, elapsed time = 00:22:44, memory = 18363.97 (MB), peak = 20994.04 (MB)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:29:31, elapsed time = 00:23:03, memory = 19441.39 (MB), peak = 22137.98 (MB)
   eco: detailed routing left 0 violations
   eco: 93751 held wires equal the routed database

.. list-table::
   :header-rows: 1

   * - ECO of release 1.0's routed database
     - First try
     - Second try
   * - release 1.0, 8 threads
     - stopped at 80 to 90% of the first pass (DRT-1231)
     - net9515 released, passes left 18 and then 0 violations
   * - fixed copy, 4 threads
     - passes left 12 and then 0 violations, 58 min with the edits and
       pin access
     - not needed

Net9515 keeps its routed wire with the cut, since the held wires are put
back after routing, and ``held_split_ends.py`` still lists that cut in the
fill database. The run peaked at 22,138 MB by the router's count, in the
second pass (22,618,668 kB resident), above the 20.8 GB that
``flow/closure.mk`` gives for 4 threads on trial D. The final report,
extraction, GDS, timing and sign-off of this database were not run.

Which ECO the fix affects
-------------------------

The fix sits in ``flow/eco_route.tcl``, which ``flow/eco.tcl`` sources, so
as committed it applies to ``make eco`` as well as to any new ECO route
script that sources the file. ``make eco`` then holds net9515 in its first
try instead of routing it again in a second one. A rebuild therefore no
longer gives the ECO database of release 1.0, and the ECO stage runs again
once, since one of its inputs changed. To keep release 1.0's ECO as it was
and use the fix in a new route script only, the eco target in
``flow/closure.mk`` takes ``ECO_KEEP_CUTS=1``. ``flow/eco_tries.sh`` stays
in place for a stop on any other pin.

Commands
--------

.. code-block:: text

   openroad -exit -no_init -python scripts/held_split_ends.py DB
   COPY_DB=DB ECO_ROUTE_SCRIPT=flow/eco_route.tcl [ECO_KEEP_CUTS=1] \
       openroad -exit -no_init -threads 1 scripts/eco_copy_check.tcl
   WINDOW_DB=DB ECO_ROUTE_SCRIPT=SCRIPT NUM_CORES=4 \
       WINDOW_PIN='u_regs/pass_start1\[8\]$_SDFFE_PN0P_/SE' \
       openroad -exit -no_init -threads 4 scripts/eco_window_route.tcl

The runs of release 1.0's script took ``flow/eco_route.tcl`` as of commit
51ecf6f for ECO_ROUTE_SCRIPT. The ECO ran through the flow's ``orfs_in``
with 4 threads, ``RUN_SCRIPT=flow/eco.tcl`` and ``ECO_DB``, ``ECO_SDC`` and
``ECO_SPEF`` set to the copies, as the eco target of ``flow/closure.mk``
runs it but without ``flow/eco_tries.sh``.
