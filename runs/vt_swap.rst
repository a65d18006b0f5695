Threshold voltage by slack on the routed database (run vt_swap)
===============================================================

Run ``vt_swap``: the stage of flow/vt.mk on release 1.1's routed database.
Every standard cell of release 1.1 is LVT. The stage gives each cell outside
the clock network the RVT twin of its master wherever setup at SS allows it,
with the specification's clock uncertainty and the 5% derate of the modes'
constraints, and keeps LVT elsewhere. Twins share footprint and pins, so no
wire changes, and the stage writes only a new final report and GDS.

What was run
------------

The ECO's results of run ``release-1.1`` (6_final.odb, 6_final.spef,
6_1_fill.sdc, 6_final.v) were copied into build/eco/results, and release
1.0's synthesized netlist into build/closure/results, which sign-off reads
as ``files.synth``. Then, at 4 threads:

.. code-block:: text

   make -f Makefile -f flow/vt.mk vt-only
   signoff run signoff/barite_srch.toml --only timing,power -D final=eco -j 3 --out build/signoff_base
   signoff run signoff/barite_srch.toml --only timing,power -D final=vt -j 4 --out build/signoff_vt

The Makefile does not include flow/vt.mk yet, hence the second ``-f``.
``vt-only`` is the stage without its dependence on ``eco``, which would
start the flow again in a build that holds only copied results. The run
on release 1.1's database overlapped the final report of an earlier try
of the stage, hence its 3 jobs.

The stage took 2825 s: 40 minutes in the swap session (about 11 to read
the three modes at both corners, 24 for the passes, 4 for the final check)
and 6 minutes for the final report, whose extraction and drop analysis now
read the RVT Liberty as well (worst drop 1.70% on VDD, 1.86% in release
1.1). The GDS merge took the RVT cells from the kit's RVT GDS and found
no orphan cell.

How the stage times
-------------------

The swap session reads the Liberty of both corners in both flavours, the
ECO's database and its SPEF, and the RVT LEF, which the database does not
hold. Sign-off's three modes are read from constraints/ once for each
corner, because cfg_offset.sdc takes the corner's cfg_clk latency from
SIGNOFF_ROLE, which gives six scenes. Clocks are propagated, and recovery,
removal and clock gating checks are on, as sign-off has them.

On release 1.1 this session agreed with sign-off's own timing of the same
database (run ``release-1.1``, endpoint by endpoint):

.. list-table::
   :header-rows: 1

   * - Check
     - Endpoints compared
     - Session less sign-off
   * - setup, func SS (slack under 150 ps)
     - 438
     - -0.01 to +0.01 ps
   * - setup, capture SS (slack under 150 ps)
     - 466
     - -0.01 to +0.54 ps
   * - hold, every mode FF (slack under 30 ps)
     - about 27,700
     - -11.4 to +3.6 ps (mean -1.2 ps)

Margins
-------

A swap stands if the setup slack at every pin of the cell stays at 10 ps
or more, its hold slack at 5 ps or more (or no lower than before, where it
was already lower), and every edge on the nets that it drives at 300 ps or
less at SS. The kit's limit is 320 ps. RVT drives less current, and the
300 ps are what the ECO holds data pins to.

The setup margin covers the 0.54 ps by which the session reads setup
above sign-off, and two effects that no check of the swapped cell sees.
RVT input pins are 3 to 5% lighter than LVT ones, so a swap speeds its
driver's other loads a little, and a swapped flop takes load off its
clock leaf, which moves its neighbours' clock by a fraction of a
picosecond. Together they stay well under 2 ps, and after the swap
sign-off read the same 10.25 ps at func SS as the session. The rest of the
10 ps keeps the block's worst setup slack near release 1.1's (10.8 ps,
func SS), so the swap does not become the limiting path. The hold margin covers
the 3.6 ps by which the session reads hold above sign-off at FF.

The RVT FF Liberty of the kit gives XOR2, XNOR2 and HAxp5 arcs that its SS
library lacks (STA-1111). In a session with both corners, their FF delay
is then the SS one, and hold through them reads larger than it is. They
are swapped only with 10 ps of hold above the limit, which a later flop
swap on the same path, at most 5 ps of extra hold time, cannot use up.

The clock network is every cell that a clock of any mode reaches before a
register: 2765 cells (the tree's buffers and inverters, the clock gates,
the controllers' gates and pads, the port buffers), all kept LVT. Ties
stay LVT, the first flavour named.

The swap
--------

Cells are tried in passes from the largest setup slack down, each pass in
batches. After a batch each of its cells is checked, and a cell that
fails is undone. It is tried again in a later pass with its new slack,
except in the last pass. A final check then times every scene afresh and
would undo swapped cells on any path below the limit.

.. code-block:: text

   vt: 2765 clock network cells kept, 90550 candidates
   vt: before LVT 230198 RVT 0 SLVT 0
   vt: before leakage slow 1.1740 mW
   vt: before leakage fast 0.0637 mW
   vt: pass from 200 ps in batches of 20000: 84146 tried, 82811 kept, 1335 undone, 455 s
   vt: pass from 100 ps in batches of 5000: 5945 tried, 3632 kept, 2313 undone, 144 s
   vt: pass from 60 ps in batches of 2000: 3409 tried, 675 kept, 2734 undone, 144 s
   vt: pass from 40 ps in batches of 1000: 3168 tried, 721 kept, 2447 undone, 175 s
   vt: pass from 25 ps in batches of 400: 2561 tried, 793 kept, 1768 undone, 214 s
   vt: pass from 10 ps in batches of 100: 1918 tried, 650 kept, 1268 undone, 313 s
   vt: after LVT 140916 RVT 89282 SLVT 0
   vt: after leakage slow 0.3031 mW
   vt: after leakage fast 0.0152 mW
   vt: 0 swaps undone by the final check

Of the 93,315 logic cells (ties, taps, fill and decap left out), 89,282
are RVT (95.7%), among them 17,161 of the 17,342 flops, and 4,033 LVT: the
clock network and 1,268 cells that the margins refused. No cell is
SLVT. build/vt/reports/vt_swap.txt lists each swapped cell.

Three earlier tries did not give this result. The first, with batches a
tenth of these, was stopped after 11 minutes in its first pass. The second
made the same swaps as the third and stopped at its own check, which then
read the worst slack of each scene as the timer had kept it through the
passes: -1527.6 ps at func SS, -1154.1 ps at func FF and -5965.4 ps at
shift SS. Timed again from the start, the same swaps gave +10.37, +276.68
and +20.35 ps, and sign-off agreed. The passes judge by the slack at each
cell's own pins, not by a scene's worst slack, so the final check now
times every scene afresh before it judges. The third try (89,270 cells
RVT) passed the stage's checks, but sign-off's electrical group failed
slew at SS on two pins of one net: ``u_snap/_7889_/Y`` 0.332 ns and
``u_snap/_7892_/A2`` 0.336 ns (at most 0.32), driven by a swapped cell.
The swaps had not looked at edges. This run adds the 300 ps check to each
swap and to the final check.

Sign-off
--------

Both runs gave SIGNOFF PARTIAL, as ``--only`` leaves groups out, with
every run group passed (parasitics, electrical, slack, corners,
constrained, clocks, exceptions, sdc, power). From the run on build/vt:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 657 s
   PASS  slack        66 of 66 items passed, 663 s
   PASS  clocks       27 of 27 items passed, 1358 s
   PASS  power        5 of 5 items passed, 2034 s
   figures: power_mw=87.51 period_ns=1 setup_slack_ns=0.010249 hold_slack_ns=0.008893 timed_endpoints=1.264e+05 exceptions=25 excepted_endpoints=10171 max_delays_ns=6
   electrical slew/func/SS 0 pins over; worst u_snap/_6844_/A 0.299 ns (at most 0.32)
   clocks port_skew/func/SS/core_clk 0.012563 ns (at most 0.05), u_pcs1/rec_valid$_SDFF_PN0_/CLK at 0.4103, mean 0.4229; 0 of 68 port registers over
   clocks slew/func/TT 46.89 ps (at most 60), u_regs/threshold1_value[2]$_SDFFE_PN0P_/CLK; 0 of 17342 pins over

The clock network is unchanged, and the lighter clock pins of the RVT
flops moved it very little: core_clk's mean insertion at SS went from
423.3 to 422.9 ps and its port skew from 12.5 to 12.6 ps.

Before and after
----------------

Sign-off's worst slack per mode and corner, on release 1.1's database
(``build/signoff_base``) and after the swap (``build/signoff_vt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Setup TT (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold TT (ps)
     - Hold FF (ps)
   * - func
     - 10.81 / 10.25
     - 221.67 / 188.98
     - 286.15 / 266.24
     - 19.48 / 32.27
     - 11.86 / 19.46
     - 3.65 / 8.89
   * - shift
     - 194.78 / 20.35
     - 393.87 / 308.68
     - 504.63 / 455.86
     - 17.49 / 32.27
     - 11.86 / 19.46
     - 3.65 / 8.89
   * - capture
     - 32.58 / 10.25
     - 221.67 / 188.98
     - 286.15 / 266.24
     - 19.48 / 32.27
     - 11.86 / 19.46
     - 3.65 / 8.89

Power on the workload, and standard-cell leakage (the SRAMs' 1.289 mW of
leakage at TT is left out of the leakage rows, and is the same in both):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - After the swap
     - Change
   * - power_mw (sign-off, TT)
     - 89.01
     - 87.51
     - -1.50 mW
   * - internal and switching power (sign-off, TT)
     - 48.80 and 10.79 mW
     - 47.62 and 10.57 mW
     - -1.17 and -0.22 mW
   * - standard-cell leakage, TT (sign-off's power/instances.tsv)
     - 0.1365 mW
     - 0.0295 mW
     - -78%
   * - standard-cell leakage, SS (swap session)
     - 1.1740 mW
     - 0.3031 mW
     - -74%
   * - standard-cell leakage, FF (swap session)
     - 0.0637 mW
     - 0.0152 mW
     - -76%

Most of the saving in workload power is internal power, which is lower in
the RVT cells; leakage gives 0.11 mW of the 1.50 mW. Sign-off's worst
setup slack is now 10.25 ps (func and capture SS), and hold at FF gained
5.2 ps.

What was not checked
--------------------

- Only the timing and power groups of sign-off were run. drc, lvs,
  routing, frozen, gatesim and the own checks (clock-report, scan-enable,
  scan-shift, pulse-count-netlist, views) were not run on build/vt.
  clock-report, scan-enable and the views read the final database through
  the flow's LVT-only Liberty, so on build/vt they need
  ``ASAP7_USE_VT="LVT RVT"`` on their command line. The gate-level
  simulations take every flavour to the kit's RVT models already.
  vt-share, which reads only the database, was run on build/vt and passed
  (SLVT 0.0% of 93315 cells).
- The final check of flow/vt_swap.tcl has not been seen to fail on a bad
  input in its present form. Its first form stopped the second try.
- The stage was tried on release 1.1's database. Its inputs in the flow
  are those of the ``eco`` stage (build/eco/results), and the sign-off
  configuration reads build/vt only with ``-D final=vt``.
- After this run one comment of flow/vt_swap.tcl was reworded, and the
  two targets of flow/vt.mk were given one recipe (``vt`` had called make
  again for ``vt-only``, which a make given the file by ``-f`` does not
  find). The stage's stamp in this build therefore no longer matches, and
  ``make vt-only`` runs it again.
