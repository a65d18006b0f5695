Power of release 1.1 at the workload (run power_release-1.1)
=============================================================

Release 1.1 draws 89.0 mW at TT on the ``test=workload`` run, as signed off
in run ``release-1.1`` (``power_mw`` 89.01). This record splits that figure
by group, by unit and by clock gate, counts the registers that hold their
value through a feedback multiplexer, and gives the leakage at TT, SS and
FF. It is the starting point for release 2.0, which is to recover power at
the same function.

Run ``power_release-1.1`` read the final database of release 1.1 and that
release's sign-off run folder (build/signoff/eco1 of the release build)
and changed nothing in either:

.. code-block:: text

   make power-split POWER_ODB=<release build>/eco1/results/6_final.odb POWER_SIGNOFF=<release build>/signoff/eco1
   make leakage LEAKAGE_ODB=<release build>/eco1/results/6_final.odb
   make leakage-fail LEAKAGE_FAIL_ODB=<release build>/eco1/results/6_final.odb
   make leakage LEAKAGE_ODB=<release build>/eco/results/6_final.odb

``scripts/power_split.py`` takes the per-instance power of the sign-off run
(power/instances.tsv, internal, switching and leakage power of every
instance with the per-pin activity of the workload between
``passes_start_ns`` and ``workload_end_ns``), that activity
(activity/activity.tcl) and the connectivity of the final database.
``scripts/leakage.tcl`` reads the kit's Liberty of each corner for every
flavour in the database (LVT only) and the two SRAM Liberty files, and sums
the leakage of every instance at the default state probabilities.

Groups
------

The groups are defined as follows:

- A clock net is a net reached from a clock port (``core_clk``,
  ``cap_clk``, ``cfg_clk``, ``scan_clk``) through buffers, inverters,
  clock gates (from CLK to GCLK) and the controllers' AND and OR cells,
  stopping at register and SRAM clock pins.
- Clock network is the internal and switching power of every cell that
  drives a clock net. These are 2765 cells: the clock buffers and
  inverters, the 266 ICG cells, and the AND2 and OR2 of u_core_occ,
  u_cap_occ and u_cfg_cmux. Note that the switching power of a net
  belongs to its driver, so the wire and pin load of every clock net is
  in this group.
- Register clock pins is the internal power that a register draws from
  its CLK toggling. It is the register's CLK transition rate times a clock
  pin energy per transition. The energy is the median of internal power
  over CLK rate for the registers whose other pins never toggle during the
  workload (1898 SDFHx1 give 0.63 fJ, with the 10 to 90 % range of 0.63 to
  0.64 fJ).
- Register data is the rest of the registers' internal power and the
  switching power of their outputs.
- Combinational is every other standard cell, including the hold and
  repair buffers.
- Macros is the SRAMs' internal and switching power from Liberty, plus the
  power that the sign-off limits state per macro
  (``power.macro_mw``, 3.0 mW for fakeram_256x128 and 2.0 mW for
  fakeram_256x64, 28.0 mW for the ten macros). This stated figure is what
  lifts the 61.01 mW of instances.tsv to ``power_mw``.
- Leakage is the leakage of every instance in instances.tsv.

.. list-table:: Power by group, workload at TT (mW)
   :header-rows: 1

   * - Group
     - Power
   * - Clock network
     - 10.02
   * - Register clock pins
     - 9.81
   * - Register data
     - 3.40
   * - Combinational
     - 9.30
   * - Macros (Liberty 27.06, stated 28.00)
     - 55.06
   * - Leakage (macros 1.29, standard cells 0.14)
     - 1.43
   * - Total
     - 89.01

.. code-block:: text

   total                    89.01  (instances.tsv 61.01 + stated macro power 28.00; report.json power_mw 89.01)
   as the report groups them (leakage inside): clock 10.04, sequential 13.25, combinational 9.38, macro 56.34
   power_split: groups add up to 89.01 mW, power_mw 89.01 mW, within 0.05 mW

Grouped the way the sign-off report groups them, with leakage inside each
group, the same instances give the report's clock 10.04, sequential 13.25,
combinational 9.38 and macro 56.34 mW exactly. The macro figures rest on
the typical-only SRAM views and the stated per-macro power, so they are
estimates.

Units
-----

Every cell with a ``u_*`` name belongs to that unit. Cells that the flow
added (hold, repair, placement and clock buffers, and the 32 top-level
glue cells) take the unit and part of the cells they drive, by majority,
through chains of added cells. Buffers in front of an output port take the
unit of their source. Clock cells behind a unit's clock gate belong to that
unit, and the ungated tree from the ports to the gates and registers is the
clock tree. The three clock controllers (u_core_occ, u_cap_occ,
u_cfg_cmux) and the reset synchronizers are listed apart. 30 hold buffers
(BUFx2, on outputs such as ``irq`` and ``axi_rdata``) were left unassigned,
and they draw less than 0.01 mW.

Inside a lane (``u_corrN/g_lane[L].u_lane``) the ring registers are the
256 ``g_word[W].chips`` registers. Ring load multiplexers are the cells
whose output reaches only ring registers, and the dump chain is the
``dump_i`` and ``dump_q`` registers with the cells that reach only them.
The accumulator registers are ``low``, ``high`` and ``carry``. Lane logic
is the rest of the lane's logic, which is the product (pick and negate) and
the accumulator adders. The word gates are the 8 ICG cells of each lane
with their enable logic, and the word clock trees are the buffers behind
them.

.. list-table:: Power by unit, workload at TT (mW)
   :header-rows: 1

   * - Unit
     - Cells
     - Clock network
     - Register clock pins
     - Register data
     - Combinational
     - Macros
     - Leakage
     - Total
   * - u_corr0 and u_corr1
     - 45741
     - 4.47
     - 3.22
     - 2.17
     - 3.66
     - 0
     - 0.08
     - 13.61
   * - of them ring registers
     - 8783
     - 0
     - 2.52
     - 1.82
     - 0.04
     - 0
     - 0.02
     - 4.42
   * - ring load muxes
     - 9941
     - 0
     - 0
     - 0
     - 0.48
     - 0
     - 0
     - 0.49
   * - accumulator registers
     - 1272
     - 0
     - 0.38
     - 0.29
     - 0
     - 0
     - 0
     - 0.67
   * - lane logic
     - 17132
     - 0
     - 0
     - 0
     - 2.77
     - 0
     - 0.02
     - 2.79
   * - dump chain
     - 4770
     - 0
     - 0.04
     - 0.02
     - 0.02
     - 0
     - 0
     - 0.10
   * - word gates
     - 785
     - 0.38
     - 0
     - 0
     - 0.20
     - 0
     - 0
     - 0.58
   * - word clock trees
     - 1957
     - 3.84
     - 0
     - 0
     - 0
     - 0
     - 0.02
     - 3.85
   * - acc and dump gates and their trees
     - 94
     - 0.25
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0.25
   * - control and broadcast
     - 1007
     - 0
     - 0.28
     - 0.03
     - 0.14
     - 0
     - 0
     - 0.44
   * - u_replay0 and u_replay1
     - 15716
     - 0
     - 2.44
     - 1.10
     - 4.43
     - 0
     - 0.02
     - 7.98
   * - u_pcs0 and u_pcs1
     - 8553
     - 0
     - 1.16
     - 0.02
     - 0.08
     - 9.38
     - 0.26
     - 10.90
   * - u_snap
     - 6630
     - 0
     - 1.15
     - 0.09
     - 1.06
     - 45.67
     - 1.04
     - 49.02
   * - u_front
     - 2613
     - 0
     - 0.07
     - 0
     - 0
     - 0
     - 0
     - 0.08
   * - u_fifo
     - 5783
     - 0
     - 0.67
     - 0
     - 0
     - 0
     - 0.01
     - 0.68
   * - u_sched
     - 3385
     - 0
     - 0.76
     - 0.01
     - 0.02
     - 0
     - 0
     - 0.80
   * - u_regs
     - 3851
     - 0
     - 0.21
     - 0.01
     - 0.05
     - 0
     - 0
     - 0.28
   * - u_result
     - 550
     - 0
     - 0.08
     - 0
     - 0
     - 0
     - 0
     - 0.08
   * - clock controllers, reset synchronizers
     - 179
     - 0.01
     - 0.03
     - 0
     - 0
     - 0
     - 0
     - 0.04
   * - clock tree
     - 389
     - 5.53
     - 0
     - 0
     - 0
     - 0
     - 0
     - 5.54
   * - top level, unassigned
     - 62
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

The two correlators draw 13.6 mW: ring registers 4.4, word clock trees and
gates 4.4, lane logic 2.8, other registers and logic 2.0. This confirms the
first split by name (13.1 mW) once the lane gates' enable logic and the
added cells are counted in. u_replay0 and u_replay1 draw 8.0 mW, the main
clock tree 5.5 mW, u_snap 2.3 mW without its macros, and u_sched with u_fifo
1.5 mW. u_pcs0 and u_pcs1 draw 1.3 mW without their macros. Figures per
unit that contain macros rest on the typical SRAM views and are estimates.

Clock gates
-----------

11031 of the 17342 registers (63.6 %) sit behind an ICG, not counting the
controllers' gates ``u_*_occ/u_func_icg`` and ``u_cfg_cmux/u_func_icg``,
which pass every register of their clock. The open share of a gate is the
transition rate of its GCLK over that of its CLK during the workload. The
ENA duty agrees with it for every group.

.. list-table:: Clock gates, workload at TT
   :header-rows: 1

   * - Gate group
     - Gates
     - Registers behind
     - Open share (%)
     - Register clock pins (mW)
     - Tree behind (mW)
   * - u_corr0 lane word gates
     - 128
     - 4096
     - 24.5
     - 1.27
     - 1.90
   * - u_corr1 lane word gates
     - 128
     - 4096
     - 24.5
     - 1.27
     - 1.94
   * - u_corr0, u_corr1 acc gate
     - 2
     - 1216
     - 24.7
     - 0.38
     - 0.23
   * - u_corr0, u_corr1 dump gate
     - 2
     - 1152
     - 3.3
     - 0.05
     - 0.03
   * - u_front line, pair and word gates
     - 3
     - 471
     - 0.0
     - 0
     - 0
   * - controllers' gates (counted apart)
     - 3
     - every register
     - 100.0
     - 
     - 

The 6311 ungated registers toggle at every edge of their clock and draw
about 7 mW at their clock pins, with most of the 5.5 mW of the main clock
tree behind them.

Registers held through a feedback multiplexer
---------------------------------------------

A register is counted when the cell driving its D (through buffers) is an
AO, OA, AOI or OAI cell and one of its inputs is the register's own QN or
a buffered or inverted copy of it, either directly or through one AND or
OR cell that forms the hold term. The count is 3931 registers (2100
direct, 1831 through an AND or OR). 3734 of them carry a name that marks
an enable register from synthesis (``$_DFFE_``, ``$_SDFFE_``,
``$_SDFFCE_``, of 4273 so named). The other 197 are the upper halves of
the lane accumulators (192) and a few counters, whose adders have the same
shape.

.. list-table:: Enable registers with a feedback multiplexer, workload at TT
   :header-rows: 1

   * - Unit
     - Registers
     - Clock pins (mW)
   * - u_fifo
     - 909
     - 0.56
   * - u_snap
     - 863
     - 1.08
   * - u_sched
     - 454
     - 0.56
   * - u_replay0, u_replay1
     - 810
     - 0.97
   * - u_pcs0, u_pcs1
     - 448
     - 0.55
   * - u_regs
     - 157
     - 0.10
   * - u_result
     - 64
     - 0.08
   * - u_corr0, u_corr1 (outside the lanes)
     - 21
     - 0.03
   * - u_front, clock controllers
     - 8
     - 0.01
   * - Total
     - 3734
     - 3.92

None of these registers is behind a clock gate. Every one of them is
clocked at every cycle and keeps its value through the multiplexer.

Leakage
-------

.. list-table:: Leakage of release 1.1 (uW, default state probabilities)
   :header-rows: 1

   * - Corner
     - Standard cells
     - Macros
     - Total
   * - TT (0.70 V, 25 C)
     - 117.78
     - 1289.00
     - 1406.78
   * - SS (0.63 V, 100 C)
     - 1163.85
     - 1289.00 (estimate)
     - 2452.85 (estimate)
   * - FF (0.77 V, 0 C)
     - 63.37
     - 1289.00 (estimate)
     - 1352.37 (estimate)

.. code-block:: text

   flavours LVT, macros fakeram_256x128 fakeram_256x64
   macro leakage at SS and FF is the typical view's figure
   stdcell_leakage_cut_pct 0.0 min 40 FAIL (TT 117.78 uW, release 1.1 117.78 uW)

The SRAM Liberty files are typical views, so the macro leakage is the same
128.9 uW per macro at every corner and is an estimate at SS and FF. The
standard-cell figure at TT (117.78 uW) is the baseline that
``scripts/leakage.tcl`` holds. Release 2.0 must cut it by at least 40 %.
The sign-off run's own standard-cell leakage at TT is 136.5 uW, because it
uses the workload's pin states and not the default probabilities. Every
standard cell is LVT. ``make leakage`` on release 1.1's database prints
the line above and exits non-zero, and ``make leakage-fail`` on the same
database passes. Release 1.0's final database gives 117.60, 1162.01 and
63.27 uW of standard-cell leakage at TT, SS and FF, within 0.2 % of
release 1.1.

Causes that release 2.0 can move
--------------------------------

The SRAM clocks run at every cycle. Every macro's ``clk`` toggles at
2e9 transitions per second while ``ce_in`` is high for 6.1 % of the
workload in u_snap and 6.3 % in u_pcs0. Their internal power is 26.9 mW of
the 27.1 mW of Liberty macro power, and it is the same in every macro
whatever its access rate, so it is charged by the clock pin.
Gating each macro's clock with its chip enable would save about 25 mW at
the typical view, and this figure is an estimate. The stated 28.0 mW per
macro does not depend on activity and can only move with the number of
macros.

The reference rings rotate. Every ``advance`` loads all 256 ring registers
of every lane, so the word gates are open 24.5 % of the cycles. The rings
draw 4.4 mW in their registers, 0.5 mW in their load multiplexers and
4.4 mW in the word gates and their trees, 9.3 mW in all. A ring that stays
in place and a read pointer that selects the current chip would clock the
ring only on a reference write.

The enable registers are not gated. 3734 registers hold through a feedback
multiplexer and draw 3.9 mW at their clock pins at every cycle, most of
them in u_fifo, u_snap, u_sched and the replays. They also load the leaves
of the 5.5 mW main clock tree. Clock gates on their enables would remove
most of this power, at the workload's low write rates.

The replay units draw 8.0 mW, of which 4.4 mW is combinational logic and
2.4 mW clock pins of ungated registers (``window_line``, ``kept``,
``tail_kept``). Standard-cell leakage is only 0.14 mW of the total, so the
40 % cut it must make is a small part of the power.

Not checked
-----------

The activity comes from a run without cell delays, so glitch power is not
included. The clock-pin energy is taken from idle registers and not from a
per-pin report of the timer. The register count by feedback multiplexer
is structural and misses 539 enable registers whose hold path is deeper
than one AND or OR cell. The script was shown to fail on a sign-off folder
that does not exist and on release 1.0's database read against release
1.1's sign-off run (``2439 instances differ``). The PASS path of
``make leakage`` was not exercised, because no database of release 2.0
exists yet.
