Runs
====

Runs of ``barite_srch`` in ASAP7, from the first synthesis on. From
placement on, LANES = 16 and the outline is 299.70 x 199.80 um. Placement
timing is func mode at the slow corner with ideal clocks and placement
parasitics. Later rows come from the flow's own session with both corners
loaded, and sign-off rows come from the sign-off command's own extraction
and corners. The SRAM views are typical only, so every figure that crosses
an SRAM is an estimate. The picture of the routed block (routed.png) is
made by ``make layout-image`` from the final database.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`first_synthesis` (LANES 32)
     - synthesis, 131,600 cells
     -
     -
     -
     -
     -
     - 18,343
   * - :doc:`first_synthesis` (LANES 16)
     - synthesis, 87,811 cells
     -
     -
     -
     -
     -
     - 11,825
   * - :doc:`fence_regions`
     - global placement, GPL-0305
     -
     -
     -
     -
     -
     - 13,170
   * - :doc:`pin_channels`
     - detailed placement, 97 cells not legal
     -
     -
     -
     - 0.099
     -
     - 13,170
   * - :doc:`edge_rails`
     - global placement, flow check failed
     -
     -
     -
     - 0.099
     -
     - 13,170
   * - :doc:`placement_density` (0.62)
     - detailed placement
     - +146 ps
     - 0
     - -92 ps (before the tree)
     - 0.099
     - not routed
     - 13,199
   * - :doc:`placement_density` (0.50)
     - detailed placement
     - +137 ps
     - 0
     - -92 ps (before the tree)
     - 0.099
     - not routed
     - 13,187
   * - :doc:`clock_tree`, seven settings
     - clock tree, no repair
     -
     -
     -
     -
     -
     -
   * - :doc:`hold_repair`, margin 20 ps
     - clock tree, repair stopped (RSZ-0060)
     -
     -
     - -4,627 ps
     -
     -
     - +5.0% in repair
   * - :doc:`route1`, after the tree
     - clock tree
     - +48.6 ps
     - 0
     - -4,555 ps
     -
     -
     - +5.0% in repair
   * - :doc:`route1`, global route
     - global route
     - -272.1 ps
     - -10,765 ps
     - -4,537 ps
     - 0
     -
     -
   * - :doc:`route1`, detailed route
     - first pass, stopped
     -
     -
     -
     -
     - 30,307
     -
   * - :doc:`clock_tree`, banks on leaves of their own
     - clock tree
     - +37.5 ps
     - 0
     - -4,657 ps
     -
     -
     - +4.1% in repair
   * - :doc:`clock_tree2`, ICGx5 and OR2x6, first-round tree
     - clock tree and repair
     - +52.5 ps
     - 0
     - -67.1 ps
     -
     -
     - 15,460 hold buffers
   * - :doc:`route2`, after the tree
     - clock tree and repair
     - +94.6 ps
     - 0
     - +10.0 ps
     -
     -
     - 6,327 hold buffers
   * - :doc:`route2`, global route
     - global route
     - +51.8 ps
     - 0
     - -7.2 ps
     - 0
     -
     -
   * - :doc:`route2`, detailed route
     - detailed route
     -
     -
     -
     -
     - 0 (router)
     -
   * - :doc:`signoff_full1`, sign-off at SS, TT and FF
     - whole sign-off run, FAIL
     - +52.6 ps
     - 0
     - -14.8 ps
     - 0
     - 0 judged (DRC check passed)
     - 14,322
   * - :doc:`eco`, routed ECO
     - detailed route, stopped (DRT-1231)
     -
     -
     -
     - 0
     - 1,700 (router, third pass)
     - +304 cells
