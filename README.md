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

![Placement density of the L outline, banks in both arms](runs/placement_density.png)

It is not signed off. The table gives each target with the figure measured
so far and the run that made it.

| Target (SS 0.63 V 100 C unless noted) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Pass interval, back-to-back passes | at most 8,192 cycles | 8,192 | bench `test=workload` |
| Replay latency, grant to aligned window | at most 5 cycles | 5 at every offset | bench `test=workload` |
| Bench on the RTL | every run passes | 11 of 11 | `make ci`, sign-off `bench` |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | sign-off `mutants` |
| Cells | about 50,000 | 87,811 at synthesis, 84,910 placed (LANES 16, the smallest accepted) | `make synth` |
| Utilization of the L | 53% at the start | 51.6% placed | `make floorplan-check` |
| Density per floorplan region | at most 70% | 49.0% worst | `make floorplan-check` |
| Setup, core_clk, func mode | slack at least 0 | +137 ps placed (ideal clocks) | `make place-timing` |
| Early sign-off: constraints, exceptions, taps | pass | PARTIAL, 5 of 5 checks pass | `make ci-early` |
| Insertion delay, core_clk / cap_clk / cfg_clk | 420 / 420 / 350 ps | 489.6 / 419.7 / 340 ps after the tree | runs/clock_tree.rst, `make clock-report` |
| Skew, core_clk / cap_clk / cfg_clk | 80 ps | 78.4 / 32.7 / 18.5 ps after the tree | `make clock-report` |
| Skew, core to cfg sinks, with the cfg_clk offset | 80 ps | 76 ps (166 ps without the offset) | `make clock-report` |
| Hold at FF, every mode | slack at least 0 | -62.6 ps func, -50.2 ps shift and capture, after the tree | runs/hold_repair.rst |
| Setup after global route, func | slack at least 0 | -272 ps (no repair at global route) | runs/route1.rst |
| Detailed route | no violation | stopped after its first pass, 30,307 violations | runs/route1.rst |
| SLVT share | at most 32% of cells | 0% of 106,170 (LVT only) | `make vt-share` |
| Static IR drop | 3% per rail | not run | |
| Sign-off, all modes and corners | SIGNOFF PASS | not run whole yet | |

## Use

    make ci          # what CI runs: function checks, flow through placement, early sign-off
    make bench       # the testbench runs on the RTL (Verilator)
    make place       # synthesis, floorplan, placement (ORFS with this block's scripts)
    make route gds   # clock tree, routing, fill and GDS
    make signoff-run # the whole sign-off run on the routed design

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
| `scripts/` | own checks: floorplan, clock report, SLVT share, pulse count, reset |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | plan, interface specification, integration notes, design review |
| `runs/` | run table, run records and layout pictures |

## Open items

Each stands in `signoff/pending` with its figure.

- The design has 87,811 cells at synthesis at 16 lanes, against about 50,000 planned: a
  lane synthesizes to about 1,335 cells, not the 420 of the first estimate
  (runs/first_synthesis.rst).
- core_clk insertion is 70 ps over its target, so core and cfg sinks meet the
  skew limit only with the cfg_clk offset that the integration notes require.
- Hold after the tree and shift-mode setup on scan_en are not met, detailed
  routing has not completed, and no GDS, IR drop or whole sign-off run exists.
- The scan shift simulation through the chains and the scan_en delay against
  the controllers' burst wait are not written yet.
