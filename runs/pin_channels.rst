Rows in the pin channels
========================

Facing banks share a pin channel of 12.96 um. With 5 um row halos on both
banks, a 2.96 um strip of rows remained in the middle of each channel. A hard
placement blockage over each channel kept nothing out: the global placer
filled the strips with the banks' address and data registers, and detailed
placement could not legalize them.

.. code-block:: text

   [INFO FLW-0030] channel blockage 223.62 0.00 236.58 84.00 um
   [INFO DPL-0034] Detailed placement failed on the following 97 instances:
   [INFO DPL-0035]  u_snap/_7665_

Most of the 97 cells lay in the two channels between banks 4 to 7, the rest
in a channel between banks 0 to 3. The rows now stop 6.5 um from the banks' sides
(``MACRO_ROWS_HALO_X``), half a channel, so no row is left in a channel, and
the blockages are gone. The halo above and below the banks stays at 5 um.

.. list-table::
   :header-rows: 1

   * - Row halo (x)
     - Cells that detailed placement could not place
     - Cells within 5 um of a bank
   * - 5 um, with blockages
     - 97 (DPL-0034)
     - not checked
   * - 6.5 um
     - 0
     - 0
