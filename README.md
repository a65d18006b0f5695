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

![Routed block by unit: the L outline, the ten SRAM macros and the standard cells coloured by unit (rebuild1, commit 71f658e, make layout-units)](runs/layout.png)

It is not signed off. The table gives each target with the figure measured
so far and the run that made it (run records in `runs/`). Unless a row says
otherwise, the figures come from rebuild1, a clean rebuild at commit 71f658e
(runs/rebuild1.rst). The flow has changed since in ways that are not yet
routed: SRAM clock branches and split leaves (runs/clock_branches.rst), the
per-layer wire model and a 20% slew margin (runs/wire_rc.rst), and synthesis
that keeps the register names of unpacked arrays (runs/rtl_equivalence.rst).
The routed picture with its wires is runs/routed.png.

| Target (SS 0.63 V 100 C unless noted) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Pass interval, back-to-back passes | at most 8,192 cycles | 8,192 | bench `test=workload` |
| Replay latency, grant to aligned window | at most 5 cycles | 5 at every offset | bench `test=workload` |
| Bench on the RTL, synthesized and final netlists | every run passes | passed | sign-off `bench`, `gatesim` (rebuild1) |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 with `test=reset_refs`; 29 of 30 in rebuild1 | sign-off `--only bench,mutants` on the bench of this commit |
| Line and branch coverage | 90% | passed | sign-off `coverage` (rebuild1), in CI |
| Cells | about 50,000 | 87,801 at synthesis (LANES 16, the smallest accepted), 95,008 routed | sign-off figures, `make vt-share` (rebuild1) |
| Utilization of the L | 53% at the floorplan | 51.7% (outline rounded up to whole rows) | doc/plan.rst, RTL freeze; `make floorplan-check` (rebuild1) |
| Setup, every mode, SS and FF | slack at least 0 | +51.9 ps | rebuild1 |
| Hold, every mode, SS, TT and FF | slack at least 0 | met at SS and TT; -3.8 ps at FF (2 endpoints) | rebuild1 |
| Insertion delay, core_clk / cap_clk / cfg_clk | 420 / 420 / 350 ps, within 5% | 407.8 / 423.1 / 348.1 ps routed | `make clock-report` (rebuild1) |
| Skew, core_clk / cap_clk / cfg_clk | 80 ps | 86.5 / 31.4 / 19.8 ps routed (core_clk misses) | `make clock-report` (rebuild1) |
| Skew, core to cfg sinks, with the cfg_clk offset | 80 ps | 52.6 ps routed (73.3 ps without the offset) | `make clock-report` (rebuild1) |
| Clock and data slew, port buffers | Liberty and the specification's limits | 121 clock pins over 60 ps at TT (104 ps), data slew up to 341 ps at FF (29 pins); every port buffered | rebuild1 |
| Detailed route | no violation | 0 | rebuild1, sign-off `routing` |
| DRC and LVS | kit deck clean, pins on their nets | passed | rebuild1 |
| Scan shift through all 16 chains | every chain | 16 of 16 on the final netlist | `make scan-shift` (rebuild1) |
| Root pulses in func, shift and capture | as the test protocol states | 8 of 8 on the RTL and on the final netlist | `make pulse-count`, `make pulse-count-netlist` (rebuild1) |
| scan_en to every scan enable | within the 8-cycle burst wait | 1,117.5 ps against 8,013.3 ps | `make scan-enable` (rebuild1) |
| SLVT share | at most 32% of cells | 0% of 95,008 (LVT only) | `make vt-share` (rebuild1) |
| Static IR drop, 3 mW per 256x128 bank and 2 mW per 256x64 bank | 3% per rail | 0.83% VDD (5.8 mV), 0.75% VSS, at 89.4 mW | sign-off `power`, `ir` (rebuild1) |
| Sign-off, all modes and corners | SIGNOFF PASS | SIGNOFF FAIL: 23 passed, 4 open (rtl, slack, clocks, electrical), record failed only on its stale pending row | rebuild1 |

## Use

    make ci          # what CI runs: function checks, flow through placement, early sign-off
    make bench       # the testbench runs on the RTL (Verilator)
    make place       # synthesis, floorplan, placement (ORFS with this block's scripts)
    make route gds   # clock tree, routing, fill and GDS
    make eco         # pads, port buffers and hold on the routed database, final report and GDS again
    make views       # hand-off views: GDS, LEF, Liberty per mode and corner, netlists, SPEF, constraints
    make signoff-run # the whole sign-off run on the final design (RECORD=1 renews runs/signoff.csv)
    make signoff     # all of the above from a clean checkout, then the own checks
    make layout-units # the picture above, from the final database

The test command is `make ci`, which `.ci/run` calls. It needs the installed
tools: the `signoff` command (the project's sign-off), Yosys, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout and OpenROAD-flow-scripts with its
ASAP7 platform (`FLOW_HOME`). Build results go to `build/`.

Integration of the block into the modem (pins, clocks and the cfg_clk offset,
port budgets by mode, test protocol, resets, supplies, the hand-off views
that `make views` writes and the pulse-count simulation) is described in
doc/integration.rst.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, SRAM and cell models for simulation |
| `model/` | bit-exact reference model and the vector generator |
| `tests/` | vectors, pulse-count and reset simulations, bad inputs for the own checks |
| `constraints/` | SDC by mode (`func`, `shift`, `capture`) |
| `flow/` | flow settings and scripts by stage |
| `scripts/` | own checks: floorplan, clock report, SLVT share, scan shift, scan_en delay, pulse count, reset |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | plan, interface specification, integration notes, design review |
| `runs/` | run table, run records and layout pictures |

## Open items

Each stands in `signoff/pending` with its figure and cause. The figures are
those of rebuild1 (runs/rebuild1.rst): `make signoff RECORD=1` on a clean
clone, with an empty HOME, from synthesis to GDS, the views, the whole
sign-off run and the own checks. That run stopped once at the views step
(a recipe bug, fixed in the next commit) and was resumed in the same clone,
where every stage up to GDS was taken from its stamp.

- The design has 87,801 cells at synthesis at 16 lanes, against about 50,000
  planned: a lane synthesizes to about 1,335 cells, not the 420 of the first
  estimate (runs/first_synthesis.rst).
- Sign-off gives SIGNOFF FAIL. The four open checks, each with a fix in the
  flow that has not been routed yet:
  - `slack`: hold misses by 3.8 ps at FF at two bank write-data inputs. No
    hold buffer serves an SRAM input (runs/hold_classes.rst); six in ten
    serve scan-chain hops, whose restitching by clock leaf is not done.
  - `clocks`: clock slew at TT up to 104 ps (limit 60 ps) at 121 register
    pins, on the leaves that also drove a bank's 25 fF clock pin. Each bank
    now has its own clock buffer and crowded leaves are split, an estimated
    44.3 ps at the tree (runs/clock_branches.rst).
  - `electrical`: data slew up to 341 ps at FF (limit 320 ps) at 29 pins.
    Repair at global route now aims 20% under the limit.
  - `rtl`: 366 registers not proved against the RTL. Synthesis now maps
    unpacked arrays to flip-flops word by word, and the check on the new
    synthesized database proves 17,318 of 17,324.
- Own check missed: core_clk skew is 86.5 ps at SS against 80 ps, from the
  same slow leaves (`clock_skew_core`).
- `make signoff` now runs every part, the ECO and the views included, and
  fails when any part fails. Two parts fail today:
  - the routed ECO (`make eco`, runs/eco.rst) stopped in detailed routing
    with DRT-1231, and its detailed route was not incremental, so the
    sign-off run and the views read the database of the gds stage;
  - `make views` has not written the shift-mode Liberty models within 20
    minutes a session (runs/views.rst); the other views are built.
- Release 1.0 has not been made.
- In a clone outside the project's workspace, sign-off's `lock` check has
  nothing to compare and reads N/A; in the workspace it passes.
