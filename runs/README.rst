Runs
====

Placement runs of ``barite_srch`` with LANES = 16, in ASAP7 at 299.70 x 199.80 um.
Timing is func mode at the slow corner with ideal clocks and placement
parasitics. The SRAM views are typical only, so every figure that crosses an
SRAM is an estimate.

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
