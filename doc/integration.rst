Barite-SRCH integration notes
=============================

``barite_srch`` is delivered as one hard macro in ASAP7: an L-shaped outline
of 299.70 x 199.80 um less a northeast notch of 119.88 x 79.92 um, which
holds the DFE. These notes state what the modem must provide around the
block and what it can rely on. Ports and registers are specified in the
interface specification, and the function in the plan.

Measured figures come from release 1.0 (run ``release-1.0``,
runs/release-1.0.rst): one ``make signoff`` from a clean checkout to GDS,
the routed ECO, the views and the own checks, and the sign-off runs on its
final database. The SRAM macros have
typical timing and power views only, so every figure on a path or a supply
that crosses an SRAM is an estimate.

Pins
----

Signal pins are 0.024 x 0.192 um rectangles on routing tracks, touching the
die edge from inside. Horizontal edges take M5 pins and vertical edges M4.
Coordinates are in um from the southwest corner of the die, as placed by
``flow/pins.tcl`` and read back from the routed database.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Span
     - Pitch
     - Pins, in order
   * - notch, west inner edge (x = 179.82)
     - M4
     - y 125.77 to 139.02
     - 1.104
     - cap_clk, dfe_i[11:0]
   * - notch, south inner edge (y = 119.88)
     - M5
     - x 185.15 to 199.50
     - 1.104
     - cap_rst_n, dfe_valid, dfe_q[11:0]
   * - south, west of the PCS banks
     - M5
     - x 2.99 to 65.20
     - 0.576
     - axi_aw*, axi_w*, axi_b*, axi_ar*, axi_r*, irq, cfg_rst_n, cfg_clk
   * - south, east of the PCS banks
     - M5
     - x 119.77 to 193.74
     - 1.104
     - core_clk, core_rst_n, res_valid, res_ready, res_data[63:0]
   * - west, below banks 0 to 3
     - M4
     - y 36.06 to 74.70
     - 1.104
     - scan_clk, scan_en, test_mode, test_burst_len, then scan_in[k] and
       scan_out[k] side by side for k = 0 to 15

The north edge, the east edge and the notch's outer edges carry no pin.
Signals inside the block are routed on M2 to M7. M8 and M9 carry only the
block's supply straps, on a 21.6 um pitch.

Supplies
--------

The block has one supply, VDD, and one ground, VSS. Each has 14 pin shapes
on the M9 straps of the block's grid (rails on M1 and M2, a mesh from M5 to
M9). The modem's grid must connect to every one of them. The block has no power
switch, level shifter or retention, and all of its cells and macros run on
VDD.

.. list-table::
   :header-rows: 1

   * - Figure (release 1.0, sign-off ``power`` and ``ir``)
     - Value
   * - Power at the workload (func, TT, ``test=workload +nominal_captures``)
     - 89.0 mW, of which 56.3 mW in the SRAMs (estimate) and 10.0 mW in
       the clock network
   * - Leakage
     - 1.4 mW
   * - Static IR drop, VDD
     - 1.25% (8.77 mV), worst at a core_clk leaf buffer near (100, 121)
   * - Static IR drop, VSS
     - 0.96% (6.71 mV), worst at a core_clk tree buffer near (100, 121)

Activity comes from 50.1 us of back-to-back passes with both channels
running, without cell delays, so glitch power is left out. The IR drop is a
static solution with ideal supplies at the M9 pins, taking 3 mW per 256x128
bank and 2 mW per 256x64 bank as the specification asks. The 3% IR drop
limit per rail applies to the whole path from the modem's supply to the
cells, and drops add across levels. This block takes 1.25% on VDD and 0.96%
on VSS of it, so the modem's grid down to the block's M9 pins may drop at
most 1.75% on VDD and 2.04% on VSS at this block's current.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Root inside the block
     - Insertion target
   * - core_clk
     - modem PLL, through its OCC
     - 1.000 ns
     - ``u_core_occ``
     - 420 ps
   * - cap_clk
     - DFE, through its OCC
     - 2.0345 ns
     - ``u_cap_occ``
     - 420 ps
   * - cfg_clk
     - modem PLL, synchronous 1:2 to core_clk
     - 2.000 ns
     - ``u_cfg_cmux``
     - 350 ps
   * - scan_clk
     - SoC test controller
     - 10.0 ns
     - every root, in test mode
     - none

cap_clk is asynchronous to core_clk and cfg_clk. Each clock pin drives one
buffer, which drives its controller. The insertion targets are those of the
modem's own tree, and the port budgets below assume that the modem's
registers see each clock as late as the block's port registers do.

Measured insertion is the mean clock arrival at the registers of each
domain, from the pin, with the routed parasitics (``make clock-report`` at
SS and FF, and its measurement repeated with the kit's typical libraries at
TT):

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - SS
     - TT
     - FF
     - Skew at SS (FF)
   * - core_clk
     - 420 ps
     - 423.2 ps
     - 315.8 ps
     - 255.9 ps
     - 65.0 ps (53.7 ps)
   * - cap_clk
     - 420 ps
     - 420.2 ps
     - 309.5 ps
     - 246.1 ps
     - 15.7 ps (12.9 ps)
   * - cfg_clk
     - 350 ps
     - 349.3 ps
     - 259.6 ps
     - 207.7 ps
     - 15.2 ps (17.0 ps)

Insertion is within 1% of its target in every domain at SS, and skew is
within the 80 ps limit in every domain at SS and FF. The port registers lie
closer to the mean: within 12.6 ps on core_clk, 3.3 ps on cap_clk and
7.8 ps on cfg_clk at SS (sign-off ``clocks``). Clock slew is at most
46.8 ps at TT on every register clock pin (limit 60 ps).

cfg_clk offset
~~~~~~~~~~~~~~

cfg_clk is timed with core_clk as a synchronous pair, and every cfg_clk
rising edge must coincide with a core_clk rising edge at the pins. The
block's cfg tree is built shorter than its core tree (insertion targets of
420 ps and 350 ps at SS), so core and cfg sinks land together only when the
modem delivers cfg_clk later than core_clk by about the difference of the
two insertions. This offset is a condition on the modem. The constraints
(``constraints/cfg_offset.sdc``) give it as a source latency of cfg_clk,
early 0 ps and late a value for each corner, and time every path between
the two clocks over that whole range, so hold is checked in both directions
at both ends of it:

.. list-table::
   :header-rows: 1

   * - Corner
     - cfg_clk late at the pin, relative to core_clk
     - Core-to-cfg skew (release 1.0, 429 pairs), at 0 ps and at the late value
   * - SS 0.63 V 100 C
     - 0 to 90 ps
     - 99.6 ps, 28.6 ps
   * - TT
     - 0 to 75 ps
     - 82.5 ps, 18.1 ps at 65 ps
   * - FF 0.77 V 25 C
     - 0 to 65 ps
     - 75.4 ps, 30.4 ps at 45 ps

At an offset of 0 ps the core-to-cfg skew is 99.6 ps at SS, above the
80 ps skew limit, which ``make clock-report`` judges at the late value.
Setup and hold of every core-to-cfg path are met over the whole range
(sign-off ``slack``). An offset outside this range is not covered by the
sign-off. The TT skew comes from the clock report's measurement repeated
with the typical libraries, since ``make clock-report`` covers SS and FF
only.

The late value is the offset at which the modem lands core and cfg sinks
together at that corner, plus a tolerance on its delivery. The offset is the
difference of the block's mean insertions at the corner (the table above).
On-chip variation of the block's own trees needs no allowance here, because
sign-off already derates both trees by 5% on every path between the two
clocks. The tolerance is 16 ps at every corner, which is what the SS value
has always left over the SS difference. Each late value is the sum rounded
up to 5 ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk insertion
     - cfg_clk insertion
     - Difference
     - Difference + 16 ps
     - Late value
   * - SS
     - 423.2 ps
     - 349.3 ps
     - 73.9 ps
     - 89.9 ps
     - 90 ps
   * - TT
     - 315.8 ps
     - 259.6 ps
     - 56.3 ps
     - 72.3 ps
     - 75 ps
   * - FF
     - 255.9 ps
     - 207.7 ps
     - 48.2 ps
     - 64.2 ps
     - 65 ps

Up to release 1.0 the TT and FF values were 65 ps and 45 ps, scaled from the
SS value rather than derived from the trees. The FF value lay below the FF
difference itself, so a modem that landed the sinks together at FF delivered
an offset outside the timed range. Both were raised to the values above.

Three kinds of path lose what the late value gains: cfg-to-core setup, which
launches at it, core-to-cfg hold, which captures at it, and the AXI4-Lite
port paths, whose budgets count from a cfg_clk register. A larger tolerance
was not taken, because cfg-to-core setup at SS has little to give. With the
release 1.0 database, timed in the sign-off's func sessions with only the
late value changed (not a sign-off run):

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - Path
     - Slack
   * - cfg-to-core setup
     - SS
     - ``u_regs/cmd_code[1]`` to ``u_sched/ref_data[18]``
     - +8.9 ps at 90 ps, -14.1 ps at 113 ps
   * - core-to-cfg hold
     - TT
     - ``u_sched/ack_data[7]`` to ``u_regs/axi_rdata[7]``
     - +28.4 ps at 65 ps, +7.4 ps at 86 ps
   * - core-to-cfg hold
     - FF
     - ``u_sched/ack_data[7]`` to ``u_regs/axi_rdata[7]``
     - +28.9 ps at 45 ps, +1.9 ps at 72 ps

Slack on these paths moves one for one with the late value, so the FF hold
path keeps about +8.9 ps at 65 ps and the TT one about +18.4 ps at 75 ps.
The sign-off runs of each release give the figures at the values in the
constraints.

Port budgets
------------

Every output comes from a register. Every input is registered at the
boundary except res_ready, axi_bready and axi_rready, which drive the load
enables of their output registers directly. Budgets are the external share
of the period, counted from the mean clock arrival at the block's own port
registers. The minimum input and output delay is 0 ps in every mode, so hold
at the far side is met by any external delay that is not negative. Inputs
are driven by a BUFx4_ASAP7_75t_L and outputs see 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - func
     - shift
     - capture
   * - dfe_i, dfe_q, dfe_valid
     - 750 ps, cap_clk
     - 4 ns, scan_clk
     - 750 ps, cap_clk
   * - res_data, res_valid, res_ready
     - 450 ps, core_clk
     - 4 ns, scan_clk
     - 450 ps, core_clk
   * - axi_*, irq
     - 900 ps, cfg_clk
     - 4 ns, scan_clk
     - 4 ns, scan_clk
   * - scan_in
     - held at 0
     - 4 ns, scan_clk
     - held at 0
   * - scan_out
     - 4 ns, hold only, from the clock of the chain's last register
     - 4 ns, scan_clk
     - 4 ns, scan_clk, no setup from core_clk or cap_clk
   * - scan_en
     - held at 0
     - 4 ns, scan_clk; 5 ns without hold into core_clk and cap_clk
     - held at 0
   * - test_mode
     - held at 0
     - held at 1
     - held at 1
   * - scan_clk
     - held at 0
     - clock
     - clock
   * - core_rst_n, cap_rst_n, cfg_rst_n, test_burst_len
     - 1,000 ps at most, no hold
     - 1,000 ps at most, no hold
     - 1,000 ps at most, no hold

Resets and test_burst_len are bounded by a maximum delay of one core period
from the pin, without clock latency, because they are synchronized (or, for
test_burst_len, static) where they are used.

Resets
------

Each of core_rst_n, cap_rst_n and cfg_rst_n is active low. It may be asserted
at any time, asynchronously, and must stay low for at least 64 ns with
every functional clock running, because the clock gates are forced open
during reset and the synchronous resets need clock edges, and each domain
takes every reset that it reads through a two-stage synchronizer on its own
clock, for the assertion as well as the release. The 64 ns cover those
synchronizers, the clock gate latency and the pipeline flush of the slowest
domain (31 cap_clk cycles). The resets may be asserted
and released in any order, and each may be asserted alone. The effect of
each reset alone is given in the interface specification. In test mode the
synchronizers pass their pin through.

At power-up, all three resets are held low together for 64 ns after every
functional clock runs, then released in any order.

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks at the pins
     - Core and cap roots
     - cfg root
   * - func
     - 0
     - 0
     - core_clk, cap_clk, cfg_clk
     - functional clock
     - cfg_clk
   * - shift
     - 1
     - 1
     - scan_clk, with core_clk and cap_clk free-running
     - scan_clk
     - scan_clk
   * - capture
     - 1
     - 0
     - core_clk and cap_clk free-running, then one scan_clk pulse
     - burst of 1 or 2 functional pulses
     - scan_clk

The tester must keep the following protocol:

* test_mode and scan_en change only while scan_clk is low, and core_clk and
  cap_clk run whenever either changes.
* After a change of test_mode, scan_clk stays low for at least 3 cycles of
  the slowest functional clock (6.2 ns).
* test_burst_len is set before scan_en falls and held until scan_en rises
  again. It selects one pulse (0) or two (1).
* In capture, each controller synchronizes the fall of scan_en into its
  functional clock (two stages) and waits 8 functional cycles, so its first
  pulse comes 10 to 11 functional cycles after the fall at the pin.
* scan_en stays low for at least 13 cycles of the slowest functional clock
  (30 ns is used) before the single scan_clk pulse that captures the cfg
  domain, and before it rises again.

The 8-cycle wait covers the scan_en tree inside the block. In release 1.0
the latest of 17,557 scan enables switched 1,090.7 ps after the pin, against
8,019.8 ps of wait (``make scan-enable``).

The 16 chains run from scan_in[k] to scan_out[k]. Each lies within one clock
domain: 13 chains of 1,178 to 1,183 flops on core_clk, 2 of 816 to 820 on
cap_clk and 1 of 330 on cfg_clk (``make floorplan-check``, release 1.0).
``make scan-shift`` shifted independent random data through all 16 chains
at once on the final netlist of release 1.0, and every chain's output
followed its traced length and polarity. Scan flops of this kit have an
inverting output, so a chain may invert its data.
The clock controllers' state and reset synchronizers, and the cfg domain's
second synchronizer of cfg_rst_n (the AXI slave's), clear asynchronously and
are not scanned. The
other reset synchronizers are scan flops, and each first stage is followed in
its chain by its own second stage.

Pulse-count simulation
----------------------

The pulse-count simulation is part of the hand-off. It shows that each
clock controller switches between its functional clock and scan_clk without
a short pulse, under the protocol above. It runs in Icarus Verilog:

.. list-table::
   :header-rows: 1

   * - Target
     - Design
   * - ``make pulse-count``
     - the RTL of ``srch_occ`` (twice) and ``srch_clock_mux``
   * - ``make pulse-count-netlist``
     - the whole block at gate level, from ``NETLIST`` (Verilog or a
       database), roots at ``u_core_occ/u_root_or``,
       ``u_cap_occ/u_root_or`` and ``u_cfg_cmux/u_root_or``
   * - ``make pulse-count-netlist-fail``
     - the same netlist with scan_en moved while scan_clk is high, which
       must fail

The testbench (``tests/pulse_count/pulse_count_tb.sv``) starts the
functional clocks at random phases, holds every reset for 64 ns and more,
and runs the cases of ``tests/cases/pulse_count/modes.txt``: func and shift
twice each, capture with a burst of one pulse twice and of two pulses twice,
each with its own seed. At each root it counts pulses and measures every
phase:

* func: each root gives as many pulses as its functional clock over 500 ns,
  within one, while scan_en and scan_clk toggle at random;
* shift: each root gives one pulse for every scan_clk pulse, in windows of
  1 to 24 pulses;
* capture: between shift windows, the core and cap roots give exactly
  test_burst_len + 1 pulses and the cfg root one pulse for the scan_clk
  pulse;
* every high phase lasts half a functional period or at least half a scan
  period, every low phase at least half a functional period (2 ps of
  rounding allowed), and an unknown value at a root is a miss.

Each case prints ``PULSE PASS`` or ``PULSE FAIL`` and the script ends with a
count. To check its own netlist, integration runs:

.. code-block:: text

   make pulse-count-netlist NETLIST=path/to/barite_srch.v NETLIST_BUILD=build/integration

The netlist must be the block's netlist without supply pins and keep the
instance names of the three root gates. Cells are simulated with the kit's
functional models, without delays, and every flop output changes 50 ps
after its clock, so the run checks the logic of the switch and not the
timing of the tree. On the final netlist of release 1.0 it gives:

.. code-block:: text

   +mode=capture +burst=1 +seed=8: PULSE PASS mode capture burst 1 seed 8
   pulse count: 8 passed, 0 failed

A failure names the root, the fault and the time. With scan_en moved while
scan_clk is high, the same netlist gives:

.. code-block:: text

   +mode=capture +burst=1 +seed=7 +scan_en_while_high: PULSE FAIL mode capture burst 1 seed 7: 36 misses
   MISS core root pulse of 2.500 ns at 327.500 ns
   MISS core root gave 4 pulses, expected 2 at 400.000 ns

Hand-off views
--------------

``make views`` writes the views from the final database into
``build/closure/views``. The set below is the one of release 1.0, written
from the ECO's database (runs/release-1.0.rst, port arcs against the
block's own timing).

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Leaves out
   * - GDS
     - the flow's final stage, merging the kit's cell layouts into the
       routed design
     - SRAM layouts, which the kit does not have
   * - LEF
     - abstract of the final database: outline, signal pins, obstructions
       on M1 to M7, VDD and VSS pins on M9
     - the block's internal wiring
   * - Liberty, six models
     - func, shift and capture at SS and at FF, each from that mode's
       constraints and that corner's parasitics, in a session of its own
     - TT; the SRAM arcs are typical views with a 10% derate, so paths
       through them are estimates
   * - Verilog netlist, with and without supply pins
     - written from the final database
     - timing; the SRAMs are instances of ``fakeram_256x128`` and
       ``fakeram_256x64`` without a model (the project's own models are in
       ``tb/macros``)
   * - SPEF
     - extracted from the final database
     - parasitics inside the SRAMs
   * - Integration constraints, one per mode
     - from the block's mode constraints: clocks, the cfg_clk offset, case
       analysis, port budgets and exceptions
     - the block's internal paths, which the Liberty models carry

The modem times each mode with that mode's Liberty model and integration
constraints. No view describes the scan chains beyond their pins, and their
lengths are given above.

Release 1.1
-----------

Release 1.1 adds THRESHOLD1 (0x058, RW, reset 0, bits 15:0), channel 1's
peak threshold, as a functional ECO on the final database of release 1.0.
A write of THRESHOLD sets both channels' thresholds, so firmware written
for release 1.0 sees no change. Offset 0x058 answers OKAY, and offset 0x05C
and every offset above answer DECERR. Release 1.1's interface specification
is the one in doc/ from release 2.0 on, and the patch eco/threshold1.patch
of commit d0c67fc before that.

Pins, pin order, outline and supplies are unchanged, and so are the LEF
and the port list of every view. The 16 new registers are scan flops on
cfg_clk and join the cfg chain, which grows from 330 to 346 flops, and the
scan enables from 17,557 to 17,573. The other 15 chains keep their lengths.
Each release has its own views:

.. list-table::
   :header-rows: 1

   * - Release
     - Database
     - Views
   * - 1.0
     - build/eco/results/6_final.odb
     - ``make views`` at commit 51ecf6f (build/closure/views)
   * - 1.1
     - build/eco1/results/6_final.odb
     - ``make eco1-views`` at commit d0c67fc (build/eco1/views)
   * - 2.0
     - build/vt/results/6_final.odb
     - ``make views`` at commit 39db5db or 6c8af72 (build/closure/views,
       run release-2.0)

The integration constraints of release 1.1 come from the views of run
``eco1d`` (runs/eco1d.rst), which the views of the release run
``release-1.1`` equal (runs/release-1.1.rst); each port budget names the
register nearest its clock's mean arrival on that database. From release
2.0 on, constraints/integration holds the latest layout's (section
Reset synchronizers per domain). They carry the cfg_clk offsets of this commit (90, 75 and 65 ps at SS, TT
and FF), which are also those that release 1.0 is signed off with here.

Release 2.0
-----------

Release 2.0 lowers the block's power at release 1.1's function. Its
registers, ports, pins, outline, clocks, supplies and port budgets are
those of release 1.1, and firmware sees no change. The SRAM macros are now
clocked only in cycles that access them, through a clock gate of their
own, so the macro power at the workload falls with the access rate (an
estimate, since the SRAM views are typical only). Standard cells are LVT
and RVT: the flow's last stage gives a cell its RVT twin wherever setup
allows, which cuts leakage, above all at SS, where it is about ten times
that at TT.

The figures below are from the record run of run ``release-2.0``
(runs/release-2.0.rst), on the final database of build/vt/results, and
from its own checks:

.. list-table::
   :header-rows: 1

   * - Figure (release 2.0)
     - Value
   * - Power at the workload (func, TT, sign-off ``power_mw``)
     - 50.32 mW (release 1.1: 89.0), of which 31.09 mW in the SRAMs
       (estimate) and 5.10 mW in the clock network
   * - Leakage (sign-off ``power``, TT)
     - 1.32 mW, most of it the SRAMs' typical figure
   * - Standard-cell leakage (``make leakage``)
     - 23.75 uW at TT, 281.96 uW at SS, 14.98 uW at FF
       (release 1.1: 117.8 uW at TT, 1,163.9 uW at SS)
   * - Static IR drop, VDD and VSS
     - 0.55% VDD (3.82 mV), 0.55% VSS (3.86 mV)
   * - Scan chains
     - 16, as before: 13 of 1,200 to 1,205 flops on core_clk, 2 of 816
       to 820 on cap_clk, 1 of 346 on cfg_clk (``make floorplan-check``)
   * - Scan enables, latest after the pin
     - 17,935 scan enables, the latest 1,489.6 ps after the pin, against 8,032.4 ps of wait (``make scan-enable``)

The clock insertion that the modem's tree is balanced to differs from
release 1.1's, and release 2.0 misses two of the specification's clock
targets (``make clock-report``, SS): cap_clk's mean insertion is 388.4 ps
against 420 ps +-5%, and core_clk's registers spread over 108.2 ps (383.8
to 492.0 ps, mean 431.3) against the 80 ps allowed within a domain; cfg_clk
is at 343.4 ps. Sign-off's port-register skew and every setup and hold
check pass with these trees, and the Liberty views carry the block's own
insertion, so a top that is balanced to the views sees the release as it
is. Release 2.0's integration constraints are at commit 6c8af72, from
that run's views (``make views-sdc-renew``); release 1.1's are at commit
d0c67fc.

Reset synchronizers per domain
------------------------------

The present RTL takes each reset pin into each domain that reads it
through a two-stage synchronizer of that domain's clock (section Resets),
holds a command's payload from its send to the core side until its
acknowledge or the link reset, and lets every cfg register take the cfg
reset from the synchronizer without a clear. Pins, outline, supplies, the
scan ports and port budgets are those of release 2.0; the cfg_clk scan
chain holds 348 flops (release 2.0: 346; the second cfg synchronizer is
not scanned), still far shorter than the core_clk chains. Its signed-off
layout is run ``r45a`` (runs/r45a.rst): ``make signoff`` of commit 75ff906
in an empty build folder and of 7085f33 on the same build, with record and
release runs SIGNOFF PASS. Its clock insertion at SS (``make
clock-report``) is 428.9 ps for core_clk, 431.7 ps for cap_clk and
353.4 ps for cfg_clk, with core_clk's registers within 78.1 ps of each
other; no cell is SLVT. The integration constraints in
constraints/integration are r45a's, from its views (``make
views-sdc-renew``), and its views are those of ``make views`` at the
commit that the README names.
