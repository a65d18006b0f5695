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

![Routed block by unit: the L outline, the ten SRAM macros and the standard cells coloured by unit (trial D, make layout-units)](runs/layout.png)

It is not signed off. The table gives each target with the figure measured
so far and the run that made it (run records in `runs/`). Routed figures
come from trial D (runs/trial_d.rst): the flow of commit e3e0692 from the
placement of an earlier clean run, to GDS, with the whole sign-off run and
the clock, SLVT and scan_en checks. Rows marked rebuild1 come from the last
clean rebuild, at commit 71f658e (runs/rebuild1.rst). The routed picture
with its wires is runs/routed.png (rebuild1).

| Target (SS 0.63 V 100 C unless noted) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Pass interval, back-to-back passes | at most 8,192 cycles | 8,192 | bench `test=workload` |
| Replay latency, grant to aligned window | at most 5 cycles | 5 at every offset | bench `test=workload` |
| Bench on the RTL, synthesized and final netlists | every run passes | passed | sign-off `bench`, `gatesim` (trial D) |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | sign-off `mutants` (trial D) |
| Line and branch coverage | 90% | passed | sign-off `coverage` (trial D), in CI |
| Register equivalence, RTL to layout | every register | passed (6 of 53,299 compare points on random cycles) | sign-off `rtl` (trial D) |
| Cells | about 50,000 | 87,894 at synthesis (LANES 16, the smallest accepted), 93,132 placed | sign-off figures (trial D) |
| Utilization of the L | 53% at the floorplan | 51.7% (outline rounded up to whole rows) | doc/plan.rst, RTL freeze; `make floorplan-check` (rebuild1) |
| Setup, every mode, SS and FF | slack at least 0 | +10.9 ps (func SS, cfg to core) | sign-off `slack` (trial D) |
| Hold, every mode, SS, TT and FF | slack at least 0 | met in func and capture (+0.7 ps at FF); -33.3 ps in shift at 26 DFE inputs | sign-off `slack` (trial D) |
| Insertion delay, core_clk / cap_clk / cfg_clk | 420 / 420 / 350 ps, within 5% | 422.4 / 443.7 / 349.9 ps routed (cap_clk misses) | `make clock-report` (trial D) |
| Skew, core_clk / cap_clk / cfg_clk | 80 ps | 62.2 / 16.7 / 14.4 ps routed | `make clock-report` (trial D) |
| Skew, core to cfg sinks, with the cfg_clk offset | 80 ps | 29.1 ps routed (102.4 ps without the offset) | `make clock-report` (trial D) |
| Clock and data slew | Liberty and the specification's limits | clock slew 47.3 ps at TT; data slew within 320 ps | sign-off `clocks`, `electrical` (trial D) |
| Detailed route | no violation | 0 | sign-off `routing` (trial D) |
| DRC and LVS | kit deck clean, pins on their nets | passed | sign-off `drc`, `lvs` (trial D) |
| Scan shift through all 16 chains | every chain | 16 of 16 on the final netlist | `make scan-shift` (rebuild1) |
| Root pulses in func, shift and capture | as the test protocol states | 8 of 8 on the RTL and on the final netlist | `make pulse-count`, `make pulse-count-netlist` (rebuild1) |
| scan_en to every scan enable | within the 8-cycle burst wait | 1,073.5 ps against 8,019.4 ps | `make scan-enable` (trial D) |
| SLVT share | at most 32% of cells | 0% of 93,006 (LVT only) | `make vt-share` (trial D) |
| Static IR drop, 3 mW per 256x128 bank and 2 mW per 256x64 bank | 3% per rail | 1.23% (8.6 mV) at 89.0 mW | sign-off `power`, `ir` (trial D) |
| Sign-off, all modes and corners | SIGNOFF PASS | SIGNOFF FAIL: open `slack` (shift hold); `clocks`, `electrical` and `rtl` passed and failed only on their old pending rows; `record` against rebuild1's figures | trial D |

## Use

    make ci          # what CI runs: function checks, flow through placement, early sign-off
    make bench       # the testbench runs on the RTL (Verilator)
    make place       # synthesis, floorplan, placement (ORFS with this block's scripts)
    make route gds   # clock tree, routing, fill and GDS
    make eco         # pads, port buffers and hold on the routed database, final report and GDS again
    make views       # hand-off views: GDS, LEF, Liberty per mode and corner, netlists, SPEF, constraints
    make signoff-run # the whole sign-off run on the final design (RECORD=1 renews runs/signoff.csv; RELEASE=1, in a later run, applies the release bars)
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

Each stands in `signoff/pending` with its figure and cause, from trial D
(runs/trial_d.rst).

- The design has 87,894 cells at synthesis at 16 lanes, against about 50,000
  planned: a lane synthesizes to about 1,335 cells, not the 420 of the first
  estimate (runs/first_synthesis.rst).
- Sign-off gives SIGNOFF FAIL with one open check, `slack`: hold misses by
  33.3 ps at SS in shift, at 26 DFE inputs captured by u_front. The flow's
  constraints budget these inputs against their functional clocks only, so
  repair never sees their shift budget against scan_clk; in shift the
  capture tree also reaches u_front 137 ps after the core reference register.
  The shift budgets are now in the flow's constraints (constraints/flow.sdc),
  not yet routed. Func and capture meet hold, with +0.7 ps at FF on a scan
  hop.
- Own check missed: cap_clk insertion is 443.7 ps at SS against 420 ps
  within 5% (`clock_insertion_cap`). Its target at the tree is lowered from
  457 to 435 ps, from the shortfall that trial D measured; not yet routed.
- The record check fails against rebuild1's figures in runs/signoff.csv:
  setup fell from +51.9 to +10.9 ps, hold moved to the shift misses, and the
  wire is 47,000 um shorter. The figures are renewed only by a clean run.
- Trial D is not a clean rebuild: it took its placement from an earlier
  clean run whose placement inputs were the same. No clean `make signoff`
  has run since rebuild1, and release 1.0 has not been made.
- The routed ECO (`make eco`) now routes only the nets whose pins changed
  and holds every other wire (flow/eco_route.tcl, runs/eco.rst). On trial D
  it changed 16 nets, held 93,651 wires and routed clean in 69 minutes at 4
  threads. The sign-off run, the views and the own checks still read the gds
  stage's database, not the ECO's.
- `make views` builds all six Liberty models, the shift ones included
  (runs/views.rst, on rebuild1's database); it has not run on trial D.
- The scan shift simulation runs in four parts; within a part the other
  chains' scan inputs stay low, so a fault between chains that shows only
  with ones on a neighbour is not seen (doc/plan.rst, Verification).
- In a clone outside the project's workspace, sign-off's `lock` check has
  nothing to compare and reads N/A; in the workspace it passes.
