Rebuild2: a clean rebuild with the ECO, and sign-off on the ECO's database
==========================================================================

Rebuild2 was meant as release 1.0: one ``make signoff RECORD=1`` from a
clean clone of commit 4e34ebb with an empty build folder, at 10 threads for
the flow and 8 for the ECO. It reached GDS, and then the routed ECO stopped
(DRT-1231). The ECO was mended and ``make eco`` and then ``make signoff
RECORD=1`` were run again in the same build, which took synthesis to GDS
from their stamps, since no input of those stages changed. So rebuild2 is a
clean rebuild to GDS, but not the single invocation that release 1.0 needs,
and it is not called a release.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - What ran
   * - ``make signoff RECORD=1``, clean clone, empty build
     - 4e34ebb; 110d062 from the clock tree on
     - synthesis to GDS, then the ECO, which stopped
   * - ``make eco``
     - f901eb0
     - stopped again on the same pin
   * - ``make eco``
     - 6bded3e
     - routed clean with the pin's net released
   * - ``make signoff RECORD=1``
     - b72a40b
     - GDS and the ECO from their stamps, then the whole sign-off run beside
       the views and the own checks

The clone moved to 110d062 while the clock tree ran. That commit changes
only ``flow/views.mk`` (the views report, and no longer fail on, committed
integration constraints that differ from those just built) and a run
record; no stage before the views reads either file. The commits after it
change the ECO (``flow/eco_route.tcl``, ``flow/eco_tries.sh``,
``flow/closure.mk``), the Makefile's ``signoff`` target, the sign-off
configuration's database variable and ``signoff/pending``, and none of them
is an input of synthesis to GDS.

Flow to GDS
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - synthesis, floorplan, placement
     - 2.4, 4.1, 8.6 and 6.6 min
     -
     - the same placement as trial B and trial D (the tree stage's database
       is bit for bit the one of a trial on trial D's placement at 4 threads)
   * - clock tree and repair
     - 12.4 min
     - 2.4 GB
     - 7 leaves split, scan hops across leaves 5,877 to 1,945, 5,380 hold
       buffers at 1,576 endpoints, setup +58.2 ps, hold +10.0 ps; insertion
       after pads 459.5 / 434.4 / 358.5 ps (targets 459 / 435 / 357)
   * - global route and repair
     - 16.2 min
     - 3.2 GB
     - no overflow (20.1% of the tracks used), 295 slew buffers, 127 hold
       buffers, 16 leaves split and 68 hold buffers after them, setup
       +11.6 ps, hold +9.8 ps
   * - detailed route
     - 71.6 min
     - 36.0 GB
     - 24,399 violations after the first pass, 0 at the end
   * - fill, final report and GDS
     - 5.2 min
     -
     -
   * - routed ECO (third attempt)
     - 42.6 min at 8 threads
     - 25.4 GB
     - see below

The shift budgets of the functional ports, now in the flow's constraints,
were seen by repair. An OpenROAD session with the shift constraints on the
tree's database gave the DFE inputs +9.8 ps of hold at FF with placement
parasitics, and +17.1 ps with global-route parasitics on the global route's
database; both were run on the trial's copy of those databases.

Sign-off of the gds stage's database
------------------------------------

Before the ECO ran, sign-off was run on the gds stage's database
(``signoff run signoff/barite_srch.toml -D final=closure -j 6``). It was
stopped after 62 minutes, with drc, gatesim, mutants and record not yet
finished; every check that finished passed except slack:

.. code-block:: text

   OPEN  slack        63 of 66 items passed, 774 s
           fail hold/func/FF: -5.1e-05 ns (at least 0), u_snap/bank[5].row[3]$_DFFE_PP_/QN to u_snap/bank[5].u_sram/u_macro/addr_in[3]; 1 of 36097 endpoints miss
           fail hold/shift/FF: -5.1e-05 ns (at least 0), ... the same endpoint
           fail hold/capture/FF: -5.1e-05 ns (at least 0), ... the same endpoint

The 26 DFE inputs that missed hold by 33.3 ps in shift on trial D now meet
it: the worst shift hold at SS is +16.6 ps (scan_in[15] to
u_fifo/entry[1][71]). Setup at SS in func is +8.9 ps (u_regs/cmd_code[1] to
u_sched/ref_data[18]).

The routed ECO
--------------

.. code-block:: text

   eco: 1 nets and 0 clock leaves with slow edges
   eco: core_clk mean insertion 423.2 ps extracted, 0.0 ps added by its port buffer and 0 pads (target 420)
   eco: cap_clk mean insertion 420.2 ps extracted, 0.0 ps added by its port buffer and 0 pads (target 420)
   eco: cfg_clk mean insertion 349.3 ps extracted, 25.2 ps added by its port buffer and 1 pads (target 350)
   [INFO RSZ-0046] Found 14 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 12 hold buffers.
   eco: net9515 on u_regs/pass_start1\[8\]$_SDFFE_PN0P_/SE released, routed again along its 84 guides
   eco: 28 nets changed, 93748 wires held, 29 nets with 296 guides to route
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 0.
   eco: detailed routing left 0 violations
   eco: 93748 held wires equal the routed database

The first two attempts stopped on the SE pin of u_regs/pass_start1[8]
(runs/eco.rst). In the first, the sign-off run and the views, which both
depend on the ECO, each started the ECO again side by side, and the run was
ended at 45 GB of memory in use. ``make signoff`` now leaves its routed
parts unrun when the ECO fails. The two incremental passes took 13.3 and
15.0 minutes at 8 threads and peaked at 25.4 GB, against 20.8 GB at 4
threads on trial D.

Sign-off of the ECO's database
------------------------------

``make signoff RECORD=1`` at b72a40b read the ECO's database. Its sign-off
run gave SIGNOFF FAIL on one class: setup in func at SS, -17.6 ps from
u_regs/cmd_code[1] to u_sched/ref_data[18], 13 endpoints. Hold passed in
every mode and corner; lvs, parasitics, electrical, corners, macros, rtl and
coverage passed; views, floorplan-check, pulse-count and reset-x passed.

The cause is the cfg_clk pad in the ECO's list above: 25.2 ps of delay was
added for 0.7 ps of shortfall against the 350 ps target, and every
cfg-to-core path at SS lost it (+8.9 ps on the gds stage's database). The
ECO now adds a pad only while the shortfall is over half a pad's delay
(commit f91bcdf).

What this record does not hold: the machine that ran rebuild2 was replaced
while its second ``make signoff`` was still running, before the rest of its
parts (clock-report, vt-share, scan-enable, scan-shift,
pulse-count-netlist, drc, gatesim, mutants) were read, and before a trial of
the mended ECO on its database finished. Their logs and the build are lost,
and no figure of them is given here. The sign-off figures above are taken
from that run's console as read during the run; its runs/signoff.csv was not
committed.

Rebuild2 is not release 1.0: it is not one invocation from a clean checkout.
The next clean ``make signoff`` (run ``release-1.0``) is made at a commit
with the mended ECO.
