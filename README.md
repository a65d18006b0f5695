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

![Routed block by unit: the L outline, the ten SRAM macros and the standard cells coloured by unit (run r45a, make layout-units)](runs/layout.png)

This commit holds release 2.0's function with three changes to the RTL
for resets asserted alone. Each clock domain takes every reset pin that it
reads through a two-stage synchronizer of its own clock (design review row
29, `make reset-split`). No command leaves for the core side while the cfg
reset is asserted, and a command that has left keeps its payload until its
acknowledge or the link reset (row 30, `make cfg-reset`). Every cfg
register reads the cfg reset through the synchronizer without a clear, so
that the send decision, the command code and the payload take a fall at
one cfg_clk edge; only the AXI ready and response flops read a second copy
with an asynchronous clear (row 31, `make cfg-reset-split`). The core side
therefore carries a command out as written or not at all.

This RTL is signed off by run r45a (runs/r45a.rst): one `make signoff` of
commit 75ff906 in an empty build folder (synthesis to GDS, the ECO, the
threshold-voltage stage and the last master swaps, then the record run,
the views and the own checks; 3 h 19 min to the final database), then
`make signoff` of commit 7085f33 on the same build, which found every
stage's inputs unchanged (7085f33 only empties signoff/pending) and gave
SIGNOFF PASS (28 passed) with every own check passed, and its release run
(`make release`), SIGNOFF PASS (29 passed). Setup +9.9 ps, hold +9.7 ps, cell
area 14,154 um2, power 50.42 mW; every register clock pin is within 60 ps
of slew at TT in every mode (57.9 ps at u_pcs0/pass_shift[2]). The ECO holds register clock
pins to 57 ps at SS and splits each slow clock leaf that a buffer drives,
moving the half of its registers farther from the leaf buffer to a new
buffer of the same cell at the same depth (flow/eco.tcl); in r45a it split
five leaves of u_pcs0 and u_pcs1. The column "r45a" of the table below,
the layout picture, runs/signoff.csv and the integration constraints are
run r45a's. Run r30b (runs/r30b.rst), the layout before it, is of the RTL
of commit 96aef46, which still has the cfg reset fault of design review
row 31; release 2.0's records are at 6c8af72.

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
commits after 6c8af72 change the RTL and the flow. This RTL's layout is
rebuilt from a clean checkout of 7085f33 with an empty build folder by
`make signoff` (run r45a: 3 h 19 min to the final database, 44 min for the
record run beside the views and the own checks), then `make release` once
the record run's runs/signoff.csv is committed. This commit differs from
7085f33 only in records, documents, the layout picture, the integration
constraints and runs/signoff.csv, which no stage reads. Releases 1.0 and 1.1 are rebuilt from a clean checkout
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
| Standard-cell leakage, all LVT | 117.8 uW at TT, 1,163.9 uW at SS | 23.75 uW, -79.8% (SS 281.96, FF 14.98 uW) |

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

| Target (SS 0.63 V 100 C unless noted) | Limit | Release 1.1 (run release-1.1, commit 8a1d3a1) | Release 2.0 (run release-2.0, commit 39db5db) | r45a (this RTL, commits 75ff906 and 7085f33) |
| --- | --- | --- | --- | --- |
| Power at the workload, TT (`power_mw`) | at most 83.0 mW (release 2.0) | 89.0 mW | 50.3 mW: clock 5.10, sequential 5.25, combinational 8.87, macro 31.09 (estimate); leakage 1.32 of it | 50.42 mW: clock 5.19, sequential 5.25, combinational 8.89, macro 31.09 (estimate); leakage 1.32 of it |
| Cell area (`cell_area_um2`) | at most 14,298 um2 (release 2.0) | 14,298 um2 | 14,179 um2 | 14,154 um2 |
| Standard-cell leakage, TT (`make leakage`) | 40% below 117.8 uW (release 2.0) | 117.8 uW | 23.75 uW, -79.8% (SS 281.96, FF 14.98 uW) | 23.63 uW, -79.9% (SS 280.56, FF 14.93 uW) |
| Setup, every mode, SS and FF | slack at least 0 | +10.8 ps | +3.5 ps (func and capture SS, res_ready to u_result/res_data[37]) | +9.9 ps (func SS, res_ready to u_result/res_data[21]) |
| Hold, every mode, SS and FF | slack at least 0 | +3.7 ps | +7.7 ps (FF, u_result/res_data[33] to u_result/res_data[51]) | +9.7 ps (func FF, u_snap/write_data[88] to u_snap/write_data[70]) |
| Clock insertion and skew (`make clock-report`) | 420, 420, 350 ps +-5%; skew 80 ps | passed (core_clk skew 64.7 ps) | failed: core_clk skew 108.2 ps at SS, 86.3 ps at FF; cap_clk insertion 388.4 ps; cfg_clk 343.4 ps and core_clk 431.3 ps within | passed: core_clk 428.9 ps, cap_clk 431.7, cfg_clk 353.4 ps at SS; core_clk skew 78.1 ps at SS, 49.8 ps at FF |
| Clocks (sign-off `clocks`: port skew, slew) | pass | passed | passed (27 of 27; core_clk's latest port register 42.2 ps after the mean, clock slew 58.6 ps at TT) | passed (27 of 27; clock slew 57.9 ps at TT, u_pcs0/pass_shift[2]; core_clk's latest port register 8.8 ps after the mean) |
| IR drop (sign-off `ir`) | 3% a rail for the whole path | 1.25% VDD, 0.96% VSS (release 1.0) | 0.55% VDD (3.82 mV), 0.55% VSS (3.86 mV) | 1.16% VDD (8.14 mV), 1.12% VSS (7.84 mV) |
| SLVT share | at most 32% | 0% | 0% (88,597 RVT and 5,416 LVT of 94,013 cells) | 0% (88,365 RVT and 5,141 LVT of 93,506 cells) |
| Detailed route, DRC, LVS | no violation | passed | passed (ECO 0 violations; `drc`, `lvs`) | passed (ECO 0 violations in its first try; `drc`, `lvs`) |
| Pass interval, replay latency | 8,192 and 5 cycles | 8,192 and 5 | 8,192 and 5 (sign-off `bench`, goals) | 8,192 and 5 |
| Scan shift, pulse count, reset, scan_en | pass | passed | passed after a fix: scan shift (16 of 16 chains) and pulse count (8 of 8) on the final netlist failed in the run, with no gate model for RVT flops, and passed on the same netlist with the corrected models (runs/release-2.0.rst); pulse count and reset on the RTL passed; latest scan enable 1,489.6 ps of 8,032.4 ps | passed: scan shift (16 of 16 chains) and pulse count (8 of 8) on the final netlist, pulse count, reset, reset split, cfg reset and cfg reset split on the RTL; latest scan enable 1,553.4 ps of 8,014.9 ps |
| Cells at synthesis | about 50,000 | 88,040 | 88,472 | 88,549 |
| SIGNOFF | PASS | PASS (record and release runs) | record run SIGNOFF PASS (28 passed), release run SIGNOFF PASS (29 passed) | record run SIGNOFF PASS (28 passed), release run SIGNOFF PASS (29 passed) |

## Use

    make ci          # what CI runs: function checks, flow through placement, early sign-off
    make bench       # the testbench runs on the RTL (Verilator)
    make reset-split # resets asserted alone, each reading block of the RTL on its own delayed copy (Icarus); reset-split-fail runs it on the RTL before the per-domain reset synchronizers, where it must fail
    make cfg-reset   # cfg_rst_n asserted alone around a command's handshake, in 250 ps steps (Icarus): the core side carries the command out as written or not at all; cfg-reset-fail runs it on the RTL before the payload was held, where it must fail
    make cfg-reset-split # cfg_rst_n falling within 60 ps of a command's send edge, in 2 ps steps, with every reset reader on its own delayed copy (Icarus); cfg-reset-split-fail runs it on the RTL whose command flops read the asynchronous cfg reset, where it must fail
    make place       # synthesis, floorplan, placement (ORFS with this block's scripts)
    make route gds   # clock tree, routing, fill and GDS
    make eco         # pads, port buffers and hold on the routed database, final report and GDS again
    make vt          # RVT where setup allows on the ECO's database, final report and GDS again
    make mend        # last master swaps on the routed database: slow data edges, clock insertion, setup; final report and GDS again (the final database)
    make vt-fail     # the threshold-voltage stage's final check on a database with every candidate swapped unjudged: must stop the stage
    make views       # hand-off views: GDS, LEF, Liberty per mode and corner, netlists, SPEF, constraints
    make signoff-run # the whole sign-off run on the final design (RECORD=1 renews runs/signoff.csv; RELEASE=1, in a later run, applies the release bars)
    make leakage     # standard-cell and macro leakage at TT, SS and FF, and the leakage target of release 2.0
    make power-split # power by group, unit and clock gate from a sign-off run's per-instance power
    make signoff     # all of the above from a clean checkout, the own checks and the record run (renews runs/signoff.csv)
    make release     # the release run on that build, held to the committed record (14 threads)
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
release 2.0's those of `make views` at 39db5db or 6c8af72
(build/closure/views, from the threshold-voltage stage's build/vt/results).
At this commit `make views` writes them from the last stage's
build/mend/results.
Each holds GDS, LEF, Liberty per mode and corner, netlist, SPEF and
integration constraints. constraints/integration holds run r45a's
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

signoff/pending is empty: run r45a meets every item of sign-off. What is
open:

- The ECO splits a slow clock leaf only where a buffer drives it. In run
  r45a seven leaves driven by an SRAM bank's clock gate (ICGx5) had clock
  pins over the ECO's 57 ps at SS and were left as they are; they were
  within sign-off's 60 ps at TT. A leaf behind a clock gate that went over
  60 ps at TT would need a change at the clock tree stage.
- scripts/eco_window_route.tcl, scripts/held_split_ends.py and
  scripts/eco_copy_check.tcl are probes of the routed ECO's held wires,
  run by hand with OpenROAD on a routed database at this commit; no make
  target, stage or CI step runs them.
- The ECO (flow/eco.tcl) buffers a net with a slow edge by a BUFx4 at its
  driver, whatever the driver is, so a driver stronger than a BUFx4 is
  weakened: in run r30a that left an 80-load net over the slew limit, and
  the last stage mended it by SLVT. In r45a the ECO buffered one net and
  the last stage found no data pin over its 315 ps guard. A cell sized to
  the load needs a change to the ECO's script, which rebuilds that stage
  (about 30 minutes in r45a) and the stages after it.
- The last stage of master swaps (`make mend`, flow/mend.tcl) is a rule
  of the flow, not a list of cells: in r45a it swapped no cell, so the
  final database is the threshold-voltage stage's with its report and GDS
  written again. flow/mend.tcl repeats the session setup of
  flow/vt_swap.tcl (Liberty, database, SPEF and one scene for each mode
  and corner, about 50 lines), and flow/mend.mk the shape of flow/vt.mk's
  stage. One shared file would change the threshold-voltage stage's
  inputs and rebuild it, so it waits for the next layout.
- core_clk's tree comes out about 30 ps slower than in r27a (the RTL
  before the payload hold, one clock gate fewer): its register mean at SS
  before the tree's repair was 475.1 ps under placement estimates in r45a,
  474.0 ps in r30a and 444.1 ps in r27a. In r45a the extracted mean after
  the ECO was 429.2 ps, within the band without SLVT. The cause was not
  traced.
- The reset split simulation (`make reset-split`) gives each block of the
  RTL its own delayed copy of the reset signals it reads, with the bits of
  one variable sharing a delay and no metastability or clock skew modelled.
  The cfg domain's second synchronizer and the clock controllers keep
  asynchronous clears, which it splits only at their readers. It starts no
  pass under a cfg reset, covers no PASS_CTRL or REF_DATA command, and does
  not sweep the reset's release.
- The cfg reset split sweep (`make cfg-reset-split`) sweeps the fall only
  across each command's send edge. The handshake edge, the edge at which a
  command starts to wait, the acknowledge and the register writes before it
  are not swept, so the AXI ready and response flops, which still read the
  asynchronous copy, are covered only where they meet the send edge. Its
  delays are those of the reset split simulation (one copy for each group
  of flops written together, no metastability, no clock skew), Icarus drops
  a pulse shorter than a copy's delay, and the link reset reaches the cfg
  side at the bench's one core/cfg phase. It checks the command at
  u_sched's ports and leaves the registers after the reset to `make
  cfg-reset`. Its step that resets a core left stuck by a corrupted pass
  has not run in a final run, and it reads u_regs.cmd_toggle, cmd_code and
  link_rst_n by name (a rename stops it, exit 2).
- The cfg reset sweep (`make cfg-reset`) covers one command at a time, a
  single 70 ns reset and falls from 1 ns before to 6 ns after the
  handshake, so a SNAP_DATA read still waiting for its slot later than that
  is not covered. Its COMMAND and SNAP_DATA cases failed on neither the
  present RTL nor the RTL before the payload hold, so those two checks are
  not shown to be able to fail. A corrupted pass that the core side refuses
  counts as no pass, which the specification allows.
- The views' Liberty models are written from the modes' SDC, which gives
  every input, the clock ports too, a BUFx4 driving cell
  (constraints/common.sdc). OpenROAD's write_timing_model may count a clock port's
  driving cell into every arc, which would make hold at a top read better
  than flat timing of the block; this was not measured here.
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
- The design has 88,549 cells at synthesis (run r45a) at 16 lanes, against about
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
