Fences for the correlator arrays
================================

The first global placement put each channel's correlator array in an
exclusive region (``odb::dbRegion_create``) sized from the array's own area at
a density of 0.62: channel 0 in the north strip between banks 0 to 3 and the
notch, channel 1 in the corner block's south-east part.

.. code-block:: text

   [INFO FLW-0030] fence corr0: 22270 cells, 97.8 126.9 179.8 199.8 um
   [INFO FLW-0030] fence corr1: 22270 cells, 111.6 10.0 179.8 97.5 um
   [INFO GPL-0015] Region area:                  5979.695 um^2
   [INFO GPL-0017] Fixed instances area:         9580.810 um^2
   [INFO GPL-0019] Utilization:                  -107.810 %
   [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

The global placer counts fixed instances outside a region (macros and the
notch's dummies) against the region's own area, so every fence reads a
negative utilization and the placer diverges. A larger fence gives the same
result.

The flow has no fences. Global placement runs at a uniform target density of
0.62 over the L, below the 70% limit of every region, and the floorplan check
measures the density in each quarter of the north arm, the corner block and
the east arm of the placed design.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Result
   * - fences, density 0.62
     - global placement
     - GPL-0305, no placement
   * - no fences, density 0.62
     - detailed placement
     - see the run table
