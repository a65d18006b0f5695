First route
===========

The first run past the tree took the placed design of the flow's own build
through the tree, hold repair and global routing, and was stopped in the
second pass of detailed routing, because that pass could not end in the
time left for the run. No final database, GDS or sign-off run exists yet.

Global routing found no overflow on M2 to M7, with clock nets given M5 to
M7. Setup at global route is 320 ps worse than after the tree, because the
flow's second repair at global route is switched off (see
hold_repair.rst).

.. code-block:: text

   Total          6017789       1131938           18.81%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 828134 um
   worst slack max -272.07
   worst slack min -4536.79
   tns max -10765.46
   tns min -33171.70

The first pass of the detailed router left 30,307 violations, most of them
on M2 and M3 (end-of-line keep-out, re-check and shorts), after 30 minutes
on six threads at 31 GB.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 30307.
   [INFO DRT-0267] cpu time = 02:57:24, elapsed time = 00:30:29, memory = 30796.90 (MB), peak = 31939.27 (MB)

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - Clock tree and repair
     - 12 min 50 s
     - setup +48.6 ps, hold -4,555 ps (scan leg gating checks), 18,265 hold buffers
   * - Global route
     - 10 min 17 s
     - overflow 0, setup -272.1 ps, TNS -10,765 ps, 828,134 um
   * - Detailed route, pin access and first pass
     - 37 min
     - 30,307 violations, stopped

Each mode's own constraints, read on the database after the tree with
placement parasitics, give the figures below (ps, both corners in one
session). Setup in func and capture misses only at the inputs of bank 5,
and hold at the fast corner misses mostly at the banks' address, enable and
data inputs.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS: WNS / TNS
     - Setup FF: WNS
     - Hold SS: WNS / TNS
     - Hold FF: WNS / TNS
   * - func
     - -9.4 / -14.7
     - not measured
     - -172.2 / -12,418
     - not measured
   * - shift
     - -146.1 / -272.5
     - +5,016.5
     - -172.2 / -12,015
     - -283.3 / -19,857
   * - capture
     - -9.4 / -14.7
     - +442.1
     - -172.2 / -11,622
     - -283.3 / -19,530

.. code-block:: text

   u_snap/bank[6].u_sram/u_macro/ce_in (fakeram_256x128)  647.93  364.62 -283.31 (VIOLATED)
   u_snap/bank[5].u_sram/u_macro/wd_in[13] (fakeram_256x128) 1558.23 1567.62   -9.39 (VIOLATED)
   u_core_occ/u_shift_sync/sync_stage1$_SDFF_PN0_/D (DFFHQNx1_ASAP7_75t_L) 4994.32 5140.38 -146.07 (VIOLATED)

The banks' clock pins arrive 550 to 650 ps after the edge, because six banks
and both PCS banks hung on three shared leaves of the clock gates' tree (see
clock_tree.rst). The shift-mode setup miss is scan_en reaching the
controllers' first synchronizer stages through the scan enable's buffer
tree, 1.14 ns after the pin, against its bound of one core period.

The tree was then built again on the next placement with the banks on
leaves of their own (clock_tree.rst). The same constraints then give, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS: WNS / TNS
     - Setup FF
     - Hold SS: WNS / TNS
     - Hold FF: WNS / TNS
   * - func
     - met
     - met
     - -26.9 / -418
     - -62.6 / -4,124
   * - shift
     - -110.3 / -110.3
     - met
     - -68.8 / -625
     - -50.2 / -1,764
   * - capture
     - -39.8 / -50.7
     - met
     - -26.9 / -148
     - -50.2 / -1,395

The worst hold in func lies at the AXI4-Lite input registers (``aw_addr``,
``w_data``), where the session times the cfg_clk offset at its slow-corner
value at both corners. The worst setup in capture lies at ``axi_rvalid``
and ``axi_rdata`` in the cfg domain on scan_clk.

What was not checked: routed timing, DRC and LVS, the final clock figures
with extracted parasitics, IR drop and the sign-off run.
