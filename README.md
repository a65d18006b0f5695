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

![Routed block, signal and clock wires on M2 to M7](runs/routed.png)

It is not signed off. The table gives each target with the figure measured
so far and the run that made it (run records in `runs/`).

| Target (SS 0.63 V 100 C unless noted) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Pass interval, back-to-back passes | at most 8,192 cycles | 8,192 | bench `test=workload` |
| Replay latency, grant to aligned window | at most 5 cycles | 5 at every offset | bench `test=workload` |
| Bench on the RTL, synthesized and final netlists | every run passes | 11 of 11 on each | sign-off `bench`, `gatesim` (signoff_full1) |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | sign-off `mutants` |
| Line and branch coverage | 90% | passed | sign-off `coverage`, in CI |
| Cells | about 50,000 | 87,811 at synthesis (LANES 16, the smallest accepted), 93,785 after the tree | `make synth`, `make vt-share` |
| Utilization of the L | 53% at the floorplan | 51.7% (outline rounded up to whole rows) | doc/plan.rst, RTL freeze |
| Setup, every mode, SS and FF | slack at least 0 | +52.6 ps | signoff_full1 |
| Hold, every mode, SS, TT and FF | slack at least 0 | -14.8 ps (4 endpoints at SS), -11.3 ps at FF | signoff_full1 |
| Insertion delay, core_clk / cap_clk / cfg_clk | 420 / 420 / 350 ps | 388.7 / 387.4 / 354.2 ps routed | `make clock-report` (route2) |
| Skew, core_clk / cap_clk / cfg_clk | 80 ps | 70.0 / 33.4 / 17.1 ps routed | `make clock-report` (route2) |
| Skew, core to cfg sinks, with the cfg_clk offset | 80 ps | 92.8 ps routed (43.4 ps without the offset) | `make clock-report` (route2) |
| Clock and data slew, port buffers | Liberty and the specification's limits | 187 clock pins over 60 ps at TT, 70 data pins over 320 ps, 14 ports unbuffered | signoff_full1 |
| Detailed route | no violation | 0 | route2, sign-off `routing` |
| DRC and LVS | kit deck clean, pins on their nets | passed | signoff_full1 |
| Scan shift through all 16 chains | every chain | 16 of 16 on the tree's and the final netlist | `make scan-shift` |
| Root pulses in func, shift and capture | as the test protocol states | 8 of 8 on the RTL, the tree's and the final netlist | `make pulse-count`, `make pulse-count-netlist` |
| scan_en to every scan enable | within the 8-cycle burst wait | 1,107 ps against 8,011 ps | `make scan-enable` (route2) |
| SLVT share | at most 32% of cells | 0% (LVT only) | `make vt-share` |
| Static IR drop, 3 mW per 256x128 bank and 2 mW per 256x64 bank | 3% per rail | 0.78% (5.4 mV), at 89.3 mW | sign-off `power`, `ir`, alone after signoff_full1 |
| Sign-off, all modes and corners | SIGNOFF PASS | SIGNOFF FAIL, 21 of 29 checks pass | signoff_full1 |

## Use

    make ci          # what CI runs: function checks, flow through placement, early sign-off
    make bench       # the testbench runs on the RTL (Verilator)
    make place       # synthesis, floorplan, placement (ORFS with this block's scripts)
    make route gds   # clock tree, routing, fill and GDS
    make eco         # pads, port buffers and hold on the routed database, final report and GDS again
    make signoff-run # the whole sign-off run on the final design (RECORD=1 renews runs/signoff.csv)
    make signoff     # all of the above from a clean checkout, then the own checks

The test command is `make ci`, which `.ci/run` calls. It needs the installed
tools: the `signoff` command (the project's sign-off), Yosys, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout and OpenROAD-flow-scripts with its
ASAP7 platform (`FLOW_HOME`). Build results go to `build/`.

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

Each stands in `signoff/pending` with its figure and cause.

- The design has 87,811 cells at synthesis at 16 lanes, against about 50,000
  planned: a lane synthesizes to about 1,335 cells, not the 420 of the first
  estimate (runs/first_synthesis.rst).
- The first whole sign-off run (runs/signoff_full1.rst) failed on hold (by
  up to 14.8 ps), clock and data slew, port buffers, register matching
  against the RTL, the power workload's capture period and the missing
  record row. The structure miss (two unread address bits) and the power
  period are fixed in the configuration; `structure`, `power` and `ir` then
  passed in a run of their own on the same database.
- The routed ECO that repairs hold, slew, port buffers and insertion
  (`make eco`, runs/eco.rst) stopped in detailed routing with DRT-1231, so
  the sign-off run reads the database of the gds stage, whose routed
  insertion is 7.5% under the 420 ps target for core_clk and cap_clk.
- The databases of this run were built stage by stage in one working tree,
  each stage from the committed scripts of its time; one `make signoff` of
  the final commit from a clean checkout has not been run end to end.
