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

![Routed block by unit: the L outline, the ten SRAM macros and the standard cells coloured by unit (release-1.0, make layout-units)](runs/layout.png)

This commit holds the design of release 2.0, which recovers power at
release 1.1's function, outline, pins and floorplan. Release 2.0 is not yet
released: its latest build (run `r20c`, runs/r20c.rst) is the latest
result, and its figures stand below beside release 1.1's. The release
itself is one `make signoff` from a clean checkout with an empty build
folder, which builds release 2.0 and runs the record and the release
sign-off runs on it.

## Releases

| Release | Commit | Run | What it is |
| --- | --- | --- | --- |
| 1.0 | 51ecf6f | release-1.0 (runs/release-1.0.rst) | the block, signed off |
| 1.1 | 8a1d3a1 (records at d0c67fc) | release-1.1 (runs/release-1.1.rst) | THRESHOLD1 (0x058) as a functional ECO on release 1.0's routed database, signed off |
| 2.0 | this commit | r20c (runs/r20c.rst), not released | power recovery at release 1.1's function: RTL changes and a new implementation on release 1.0's floorplan |

Releases 1.0 and 1.1 are rebuilt from a clean checkout of d0c67fc with an
empty build folder. `make signoff-eco1 RECORD=1` builds release 1.0 to its
final database and runs its sign-off run beside the ECO (which compares
release 1.0's figures with its committed record), then builds release 1.1's
ECO, its views and own checks and its record run; `make eco1-signoff-run
RELEASE=1` then gives release 1.1's release run. Release 1.0 alone is
`make signoff RECORD=1`, then `make signoff-run RELEASE=1`, at the same
commit or at 51ecf6f. A clean `make signoff-eco1` of d0c67fc on another
machine reproduced both releases in 4 h 4 min, release 1.0's sign-off run
with its record comparison (29 passed) among them, so the open item on that
run's record comparison is closed.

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
the RTL, the constraints or a margin, took r20c to 14,166 um2 by sign-off
(doc/plan.rst, Cell area): hold repair may use the library's delay cells
(HB1xp67 to HB4xp67, about twice BUFx2's delay per um2), and each small
gated tree takes the smallest buffer that keeps its registers' clock within
4 ps of the tree as built (flow/gated_trees.tcl).

| Target (SS 0.63 V 100 C unless noted) | Limit | Release 1.1 (run release-1.1, commit 8a1d3a1) | Release 2.0 build r20c (routed, before the ECO and the threshold-voltage stage) |
| --- | --- | --- | --- |
| Power at the workload, TT (`power_mw`) | at most 83.0 mW (release 2.0) | 89.0 mW | 51.6 mW: clock 5.1, sequential 5.5, combinational 9.8, macro 31.1 (estimate) |
| Cell area (`cell_area_um2`) | at most 14,298 um2 (release 2.0) | 14,298 um2 | 14,166 um2 (r20b: 14,714 by script) |
| Standard-cell leakage, TT (leakage script) | 40% below 117.8 uW (release 2.0) | 117.8 uW | not measured on r20c; r20b's final database after the threshold-voltage stage: 30.98 uW, -73.7% (SS 365.7, FF 18.6 uW) |
| Setup, every mode, SS and FF | slack at least 0 | +10.8 ps | +22.8 ps (capture SS) |
| Hold, every mode, SS and FF | slack at least 0 | +3.7 ps | -6.2 ps at FF on 6 bank write-data inputs, before the ECO's hold repair |
| Data slew | 320 ps | 301.9 ps | passed (electrical 19 of 19) |
| Clocks (sign-off `clocks`) | pass | passed | failed: port skew of u_pcs0/rec_valid 51.8 ps at SS (limit 50), which the ECO stage now repairs |
| Detailed route | no violation | 0 | 0 |
| Pass interval, replay latency | 8,192 and 5 cycles | 8,192 and 5 | 8,192 and 5 (bench on the RTL) |
| Bench, coverage, mutants on the RTL | pass | passed | passed (12 runs; 30 of 30 and 20 of 20 mutants, one control survivor) |
| Cells at synthesis | about 50,000 | 88,040 | 88,482 |
| SIGNOFF | PASS | PASS (record and release runs) | not run as a whole; `--only timing,power,placement,goals` gave SIGNOFF FAIL (slack, clocks; goals had no bench figures) |

Release 2.0's build figures come from run r20c (runs/r20c.rst): the design
of commit 820df12, the floorplan of 6cf7f19 and the tree stage of a53b731,
on r20b's synthesis and placement. The ECO stage of r20c has not yet
finished (see Open items), and the threshold-voltage stage has run only on
r20b's database (runs/r20b.rst) and on release 1.1's (runs/vt_swap.rst).

## Use

    make ci          # what CI runs: function checks, flow through placement, early sign-off
    make bench       # the testbench runs on the RTL (Verilator)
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
integration constraints. constraints/integration still holds release 1.1's
integration constraints, since release 2.0 has written no views yet. All
releases have the same pins, outline and clocks.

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

signoff/pending is empty: release 2.0 has no final database yet that a
whole sign-off run has judged. What is open:

- Release 2.0 is not signed off. Build r20c (runs/r20c.rst) was routed
  clean and meets the power and cell-area targets by sign-off on its routed
  database, which failed hold at FF (-6.2 ps, bank write data, of the kind
  the ECO stage repairs) and the port skew of u_pcs0/rec_valid (51.8 ps
  against 50). The ECO's first try on r20c ended with four M2 shorts
  between new port nets and held wires; the stage now routes such nets
  again in a next try, and a second try routed clean (0 violations) but
  then stopped on a script that was edited while it ran. Its third try,
  with the port-skew repair of the ECO stage (commit f38891d), routed
  clean (0 violations, every held wire equal); its final report and GDS
  were still running when this commit was made. The threshold-voltage stage, the
  sign-off runs, the views and the own checks have not run on r20c. The
  next step is one clean `make signoff`.
- The port-skew repair of the ECO stage has not yet been judged by
  sign-off: its dry run found the right register and figures, but no
  sign-off run has seen its result.
- The leakage target is met on r20b's final database (-73.7% at TT), not
  yet measured on a database with r20c's tree.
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
- The design has 88,482 cells at synthesis at 16 lanes, against about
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
