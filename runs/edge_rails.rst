Supplies at the core edge
=========================

The first run of the flow check on the globally placed design found two
supply faults.

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, -0.009um) - (68.148um, 0.009um), layer: M1.
   [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_0_1_5760/VSS at location (25.002um, 0.000um).
   [ERROR PSM-0069] Check connectivity failed on VSS.
   FAIL supply pin u_snap/place6502/VDD is not on a POWER net

The core was the die, so the VSS rails along the south edge and along the
notch's south edge lay half outside the die, and the grid generator put no
via on them. The core now stops one row (0.27 um) inside the outline; the
macros stay flush with the die edge. Timing-driven global placement and
resizing add buffers whose supply pins the flow does not connect until the
final report (5,628 pins here). ``global_connect`` now runs after global
placement, resizing and detailed placement.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - VSS grid (check_power_grid)
     - PSM-0069, 19 cells cut off
     - connected
   * - Supply pins off their net
     - 5,628
     - 0
