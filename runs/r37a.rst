Both cfg reset copies: a build to detailed routing
==================================================

Run ``r37a`` is one ``make signoff`` of commit fb4f471 in an empty build
folder, in a second checkout of that commit. Its RTL is the present one:
every cfg register reads cfg_rst_n through ``u_cfg_rst`` (two stages
without a clear), and only the AXI ready and response flops read the copy
with an asynchronous clear (``u_cfg_bus_rst``), design review row 31. The
checkout was moved to commit 1c3519d before the ECO stage; that commit
changes flow/eco.tcl and flow/eco_route.tcl, which no earlier stage reads,
so every stage that the run built was built from fb4f471's inputs.

The run ended in detailed routing, when the machine that it ran on was
stopped. Its build folder and logs were lost with that machine, so the
figures below are those read off the run's logs while it ran; none of them
can be read again. The run is a trial of this RTL's layout, not a sign-off.

Before the run
--------------

On the RTL of fb4f471: ``make cfg-reset`` (seed 1), ``make reset-split``
(135 jobs), ``make reset-x``, ``make pulse-count`` (8 of 8), ``make
cfg-reset-split`` (0 of 41 points failed in each case) and sign-off's
``design``, ``bench``, ``mutants`` and ``coverage`` passed; the mutant run
left the one listed survivor (README, Open items). The cfg domain has 350
registers (348 before the change).

Build
-----

At the flow's pinned thread counts (10 up to the GDS). Other work ran
beside the placement steps, which slowed them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, global and detailed placement
     - 188, 144, 609 and 490 s
     -
   * - sign-off ``crossings`` and ``structure`` on the placed database
     -
     - passed
   * - clock tree and repair
     - 805 s
     - core_clk's register mean 475.1 ps at SS before the pads (placement
       estimates); after them cap_clk 421.3 ps and cfg_clk 361.0 ps
   * - global route with repair
     -
     - no overflow; setup +13.88 ps and hold +10.01 ps (flow; run r30a:
       +4.71 and +9.96 ps)
   * - detailed route, 10 threads
     - first pass 21 min 56 s (25,900 violations), second 25 min 49 s
       (2,949), third 12 min 19 s (1,487); peak 34.4 GB
     - ended in a later pass, with the machine
   * - ECO, threshold-voltage stage, last master swaps, sign-off
     - not reached
     -

What it showed
--------------

- This RTL places, builds its tree and routes globally without overflow,
  with more setup slack at global route than run r30a had on the RTL
  before it.
- Detailed routing's first three passes took about as long as in run r30a.
- The ECO's release of the held wires at new port buffers' outputs (flow/
  eco_route.tcl, commit 1c3519d) was not tried in this run.

The signing build of this RTL is run ``r38a`` (runs/r38a.rst).
