# Barite-SRCH

Barite-SRCH is the dual-SIM replay searcher of a dual-standby 5G handset
modem. It stores one dual-carrier capture from the DFE (2,048 words, 267 us at
61.44 Msps) in eight SRAM banks and replays it at 1 GHz through two channels,
one per SIM. Each channel mixes, decimates and correlates the capture against
16 firmware-loaded sign references and accumulates the energy of every
hypothesis and timing bin in its own partial-correlation store. Peaks leave on
a 64-bit valid/ready stream, and firmware drives the block over AXI4-Lite.

The block is one flat macro, `barite_srch`, in ASAP7: three clock domains
(core 1 GHz, capture 491.52 MHz, register 500 MHz) through on-chip clock
controllers, three test modes, ten SRAM macros and an L-shaped outline of
299.7 x 199.8 um less a northeast notch of 40%.

![Routed block by unit: the L outline, the ten SRAM macros and the standard cells coloured by unit (run r27c, make layout-units)](runs/layout.png)

This commit holds release 2.0's function with two changes to the RTL for
resets asserted alone. Each clock domain takes every reset pin that it
reads through a two-stage synchronizer of its own clock (design review row
29, `make reset-split`). No command leaves for the core side while the cfg
reset is asserted, and a command that has left keeps its payload until its
acknowledge or the link reset, so the core side carries it out as written
or not at all (row 30, `make cfg-reset`).

Run r30a (runs/r30a.rst) built this RTL with `make signoff` of commit
96aef46 in an empty build folder, from synthesis to the final database,
with the tree stage's `CTS_SKEW_REPAIR=2`. Its record run gave SIGNOFF FAIL
(27 passed): `electrical` fails slew at SS on 43 pins of u_corr0's lane 8
(worst 0.3405 ns against 0.32 ns). Setup is +10.0 ps and hold +5.8 ps, cell
area 14,233 um2 and power 50.49 mW. The own clock report meets skew (59.6
ps at SS) and misses core_clk's insertion by 0.8 ps (441.8 ps against 420
ps +-5%). Each miss stands in signoff/pending. No release run of this RTL
has ended, and it is not released. The layout picture, runs/signoff.csv and
the integration constraints are run r30a's; release 2.0's are at 6c8af72.
This commit's flow differs from 96aef46's only in the ECO's starting
release list (flow/eco_release_pins.txt), which now holds the nets of
r30a's first-try shorts. The table below, column "This commit", gives run
r27c, the layout of this RTL before the payload hold.

## Releases

| Release | Commit | Run | What it is |
| --- | --- | --- | --- |
| 1.0 | 51ecf6f | release-1.0 (runs/release-1.0.rst) | the block, signed off |
| 1.1 | 8a1d3a1 (records at d0c67fc) | release-1.1 (runs/release-1.1.rst) | THRESHOLD1 (0x058) as a functional ECO on release 1.0's routed database, signed off |
| 2.0 | 39db5db (records at 6c8af72) | release-2.0 (runs/release-2.0.rst) | power recovery at release 1.1's function: RTL changes and a new implementation on release 1.0's floorplan; record and release runs SIGNOFF PASS (29 passed), own clock report failed, not released |

Release 2.0's run is rebuilt from a clean checkout of 6c8af72 with an empty
build folder by `make signoff` (about 7 hours at the pinned thread counts
on 15 cores); 6c8af72 differs from 39db5db only in records, documents, the
layout picture and the integration constraints, which no stage reads, and
in runs/signoff.csv, the record that its release run compares with. The
commits after 6c8af72 change the flow (see Open items), so a clean `make
signoff` of this commit builds a different database: run r27c's. Its
stages up to the ECO ran in run r27b from commit f72a643, whose flow
differs from this commit's only in the threshold-voltage stage's SLVT
step, the option `CTS_SKEW_REPAIR=2` (off by default) and the ECO's
starting release list (flow/eco_release_pins.txt), which now holds the
nets of r27b's first-try shorts, so that the ECO's first try is r27b's
second. No clean rebuild of this commit has been run. Releases 1.0 and 1.1 are rebuilt from a clean checkout
of d0c67fc with an empty build folder. `make signoff-eco1 RECORD=1` builds
release 1.0 to its final database and runs its sign-off run beside the ECO
(which compares release 1.0's figures with its committed record), then
builds release 1.1's ECO, its views and own checks and its record run;
`make eco1-signoff-run RELEASE=1` then gives release 1.1's release run.
Release 1.0 alone is `make signoff RECORD=1`, then `make signoff-run
RELEASE=1`, at the same commit or at 51ecf6f. A clean `make signoff-eco1`
of d0c67fc on another machine reproduced both releases in 4 h 4 min,
release 1.0's sign-off run with its record comparison (29 passed) among
them, so the open item on that run's record comparison is closed.

### Release 2.0 against release 1.1

Release 2.0 follows the power record of release 1.1 (run
power_release-1.1, runs/power_release-1.1.rst), largest cause first:

| Cause in release 1.1 (workload, TT) | Release 1.1 | Change in release 2.0 |
| --- | --- | --- |
| SRAM clock pins, charged on every edge by the macros' Liberty | 26.9 mW (estimate, typical views) | a clock gate on each bank's ce, open in about 6% of the cycles; the flow hangs each gate where the bank buffer went |
| Reference rings of the 32 lanes, rotating on every sample | 9.3 mW | the reference stands still; two chip registers per lane read the chip through a 128-to-1 multiplexer, with the lane's own copy of the chip index |
| Enable registers held through a feedback multiplexer | 3.9 mW at their clock pins | 61 clock gates take 3,795 of them (runs/enable_gating.rst) |
| Standard-cell leakage, all LVT | 117.8 uW at TT, 1,163.9 uW at SS | RVT wherever setup at SS allows after routing (the `vt` stage, flow/vt_swap.tcl) |

Each change has its rows in the design review (doc/design_review.rst,
fourth review, rows 24 to 27) and passed the bench on the RTL, coverage and
the mutant run (`make ci-function`).

The new gates first cost area: r20b held 14,714 um2 of standard cells,
over release 1.1's 14,298. Two changes to the tree stage, with no change to
the RTL, the constraints or a margin, took the area under the limit
(doc/plan.rst, Cell area): hold repair may use the library's delay cells
(HB1xp67 to HB4xp67, about twice BUFx2's delay per um2), and each small
gated tree takes the smallest buffer that keeps its registers' clock within
4 ps of the tree as built (flow/gated_trees.tcl).

| Target (SS 0.63 V 100 C unless noted) | Limit | Release 1.1 (run release-1.1, commit 8a1d3a1) | Release 2.0 (run release-2.0, commit 39db5db) | This commit (run r27c, on r27b's ECO database) |
| --- | --- | --- | --- | --- |
| Power at the workload, TT (`power_mw`) | at most 83.0 mW (release 2.0) | 89.0 mW | 50.3 mW: clock 5.10, sequential 5.25, combinational 8.87, macro 31.09 (estimate); leakage 1.32 of it | 50.24 mW: clock 5.10, sequential 5.24, combinational 8.81, macro 31.10 (estimate); leakage 1.32 of it |
| Cell area (`cell_area_um2`) | at most 14,298 um2 (release 2.0) | 14,298 um2 | 14,179 um2 | 14,132 um2 |
| Standard-cell leakage, TT (`make leakage`) | 40% below 117.8 uW (release 2.0) | 117.8 uW | 23.75 uW, -79.8% (SS 281.96, FF 14.98 uW) | 24.97 uW, -78.8% (SS 288.70, FF 15.77 uW) |
| Setup, every mode, SS and FF | slack at least 0 | +10.8 ps | +3.5 ps (func and capture SS, res_ready to u_result/res_data[37]) | +9.0 ps (func and capture SS, res_ready to u_result/res_data[8]; r27b: -13.8 ps) |
| Hold, every mode, SS and FF | slack at least 0 | +3.7 ps | +7.7 ps (FF, u_result/res_data[33] to u_result/res_data[51]) | +8.9 ps (FF, u_snap/write_data[162] to u_snap/write_data[160]) |
| Clock insertion and skew (`make clock-report`) | 420, 420, 350 ps +-5%; skew 80 ps | passed (core_clk skew 64.7 ps) | failed: core_clk skew 108.2 ps at SS, 86.3 ps at FF; cap_clk insertion 388.4 ps; cfg_clk 343.4 ps and core_clk 431.3 ps within | failed: core_clk skew 82.3 ps at SS, 64.0 ps at FF; insertion core_clk 434.5, cap_clk 425.6, cfg_clk 342.3 ps within |
| Clocks (sign-off `clocks`: port skew, slew) | pass | passed | passed (27 of 27; core_clk's latest port register 42.2 ps after the mean, clock slew 58.6 ps at TT) | passed (27 of 27; core_clk's latest port register 19.0 ps after the mean, clock slew 50.8 ps at TT) |
| IR drop (sign-off `ir`) | 3% a rail for the whole path | 1.25% VDD, 0.96% VSS (release 1.0) | 0.55% VDD (3.82 mV), 0.55% VSS (3.86 mV) | 0.46% VDD (3.22 mV), 0.50% VSS (3.47 mV) |
| SLVT share | at most 32% | 0% | 0% (88,597 RVT and 5,416 LVT of 94,013 cells) | 0.1% (130 of 93,392 cells) |
| Detailed route, DRC, LVS | no violation | passed | passed (ECO 0 violations; `drc`, `lvs`) | passed (ECO 0 violations after its second try; `drc`, `lvs`) |
| Pass interval, replay latency | 8,192 and 5 cycles | 8,192 and 5 | 8,192 and 5 (sign-off `bench`, goals) | 8,192 and 5 |
| Scan shift, pulse count, reset, scan_en | pass | passed | passed after a fix: scan shift (16 of 16 chains) and pulse count (8 of 8) on the final netlist failed in the run, with no gate model for RVT flops, and passed on the same netlist with the corrected models (runs/release-2.0.rst); pulse count and reset on the RTL passed; latest scan enable 1,489.6 ps of 8,032.4 ps | passed: scan shift (16 of 16 chains) and pulse count (8 of 8) on the final netlist, pulse count, reset and reset split on the RTL; latest scan enable 1,419.5 ps of 8,013.9 ps |
| Cells at synthesis | about 50,000 | 88,040 | 88,472 | 88,460 |
| SIGNOFF | PASS | PASS (record and release runs) | record run SIGNOFF PASS (28 passed), release run SIGNOFF PASS (29 passed) | record run SIGNOFF PASS (28 passed; r27b's: FAIL on slack); no release run |

## Use

    make ci          # what CI runs: function checks, flow through placement, early sign-off
    make bench       # the testbench runs on the RTL (Verilator)
    make reset-split # resets asserted alone, each reading block of the RTL on its own delayed copy (Icarus); reset-split-fail runs it on the RTL before the per-domain reset synchronizers, where it must fail
    make cfg-reset   # cfg_rst_n asserted alone around a command's handshake, in 250 ps steps (Icarus): the core side carries the command out as written or not at all; cfg-reset-fail runs it on the RTL before the payload was held, where it must fail
    make place       # synthesis, floorplan, placement (ORFS with this block's scripts)
    make route gds   # clock tree, routing, fill and GDS
    make eco         # pads, port buffers and hold on the routed database, final report and GDS again
    make vt          # RVT where setup allows on the ECO's database, final report and GDS again (the final database)
    make vt-fail     # the threshold-voltage stage's final check on a database with every candidate swapped unjudged: must stop the stage
    make views       # hand-off views: GDS, LEF, Liberty per mode and corner, netlists, SPEF, constraints
    make signoff-run # the whole sign-off run on the final design (RECORD=1 renews runs/signoff.csv; RELEASE=1, in a later run, applies the release bars)
    make leakage     # standard-cell and macro leakage at TT, SS and FF, and the leakage target of release 2.0
    make power-split # power by group, unit and clock gate from a sign-off run's per-instance power
    make signoff     # all of the above from a clean checkout, the own checks, then the record run and the release run
    make layout-units # the picture above, from the final database

The test command is `make ci`, which `.ci/run` calls. It needs the installed
tools: the `signoff` command (the project's sign-off), Yosys, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout and OpenROAD-flow-scripts with its
ASAP7 platform (`FLOW_HOME`). Build results go to `build/`.

Integration of the block into the modem (pins, clocks and the cfg_clk offset,
port budgets by mode, test protocol, resets, supplies, power, the hand-off
views that `make views` writes and the pulse-count simulation) is described
in doc/integration.rst.

Views for an integrator: each release's views come from its own commit.
Release 1.0's are those of `make views` at 51ecf6f (build/closure/views,
from build/eco/results/6_final.odb), release 1.1's those of `make
eco1-views` at d0c67fc (build/eco1/views, from build/eco1/results), and
release 2.0's will be those of `make views` at its release commit
(build/closure/views, from the threshold-voltage stage's build/vt/results).
Each holds GDS, LEF, Liberty per mode and corner, netlist, SPEF and
integration constraints. constraints/integration holds run r27c's
integration constraints, from its views (`make views-sdc-renew`; release
2.0's are at 6c8af72, release 1.1's at d0c67fc). All releases have the
same pins, outline and clock ports; their clock insertion differs
(doc/integration.rst, Release 2.0).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, SRAM and cell models for simulation |
| `model/` | bit-exact reference model and the vector generator |
| `tests/` | vectors, pulse-count and reset simulations, bad inputs for the own checks |
| `constraints/` | SDC by mode (`func`, `shift`, `capture`) |
| `flow/` | flow settings and scripts by stage |
| `eco/` | the cone comparison, the database edit and the frozen-table writer of release 1.1's functional ECO, for a later ECO (release 1.1's patch, make targets and sign-off configuration are at d0c67fc) |
| `scripts/` | own checks: floorplan, clock report, SLVT share, scan shift, scan_en delay, pulse count, reset, leakage, power split |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | plan, interface specification, integration notes, design review |
| `runs/` | run table, run records and layout pictures |

## Open items

signoff/pending holds the misses of run r30a: the slew items of
`electrical` and the clock report's core_clk insertion. What is open:

- The slew miss of run r30a has no cause or repair yet; an ECO of r30a's
  final database or a new run is needed, then the record and release runs.
- Setup at SS is met in r27c by 130 SLVT cells on res_ready's path to
  u_result's output registers: its input budget is counted from the
  port's reference register, clocked about 51 ps later than those
  registers, and the path carries two HB4xp67 hold cells that the budget
  at FF asks for.
- The own clock report failed in r27b and r27c: core_clk's registers spread over
  82.3 ps at SS (limit 80; 108.2 ps in release-2.0), the latest behind
  u_corr1's gated chip registers and the earliest behind u_sched's
  unpadded command gates. Variant J2 of run r27a (66.5 ps at the tree
  stage) has not been routed. This is design review row 28.
- The reset split simulation (`make reset-split`) gives each block of the
  RTL its own delayed copy of the reset signals it reads, with the bits of
  one variable sharing a delay and no metastability or clock skew modelled.
  The cfg domain's own reset and the clock controllers keep asynchronous
  clears, which it splits only at their readers. It starts no pass under a
  cfg reset, covers no PASS_CTRL or REF_DATA command, and does not sweep the
  reset's release.
- The cfg reset sweep (`make cfg-reset`) covers one command at a time, a
  single 70 ns reset and falls from 1 ns before to 6 ns after the
  handshake, so a SNAP_DATA read still waiting for its slot later than that
  is not covered. Its COMMAND and SNAP_DATA cases failed on neither the
  present RTL nor the RTL before the payload hold, so those two checks are
  not shown to be able to fail. A corrupted pass that the core side refuses
  counts as no pass, which the specification allows.
- A release run from a clean checkout takes about 7 hours on this
  machine at the pinned thread counts (release-2.0: 22:03 to 05:11);
  global and detailed routing (2 h 20 min at 10 threads; 1 h 31 min in
  r27b), the ECO (1 h 4 min; 1 h 45 min in r27b, which took two tries),
  the threshold-voltage stage (49 min; 37 min in r27b) and the two
  sign-off runs are most of it.
- The mutant run leaves one control mutant alive: `u_fifo.push` stuck at 1
  in the enable of entry 6's clock gate (rtl/srch_cap_fifo.sv). It loads an
  entry that no read can reach before the next push writes it again, so no
  test can tell it apart; it is listed, not removed.
- The saving of the SRAM bank gates rests on the macros' typical Liberty,
  which charges the clock pin on every edge. It is an estimate, as is every
  figure on a path or supply that crosses an SRAM, and the SRAMs have no
  layout in the GDS.
- The bench is release 1.1's and stays so for release 2.0. The reference
  write during a pass that the design review describes (rows 24 and 27)
  and the two THRESHOLD1 cases of rows 18 and 19 (a scan of channel 1 that
  starts between a THRESHOLD write and the THRESHOLD1 write after it, and a
  THRESHOLD write between the two channels' scan starts) are specified but
  not tested.
- The cone comparison of eco/ takes a cone that meets no changed module and
  keeps its leaves as unchanged without proving it; sign-off's `equiv` on
  the final netlist was the proof in release 1.1.
- The design has 88,460 cells at synthesis (runs r27b and r27c) at 16 lanes, against about
  50,000 planned: a lane synthesizes to about 1,300 cells, not the 420 of
  the first estimate (runs/first_synthesis.rst).
- Release 1.1 gave 1.6 ps of hold margin away at FF in its ECO (+5.3 to
  +3.7 ps, runs/eco1d.rst); release 2.0 is a new implementation and does
  not carry it.
- Without the cfg_clk offset that the integration notes ask of the modem,
  core-to-cfg skew was 99.6 ps at SS in release 1.0; timing is met over the
  whole offset range there.
- In a clone outside the project's workspace, sign-off's `lock` check has
  nothing to compare and reads N/A; the release runs were made where the
  locked limits are present, and `lock` passed.
