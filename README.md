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

This commit is release 1.0. Its figures come from run `release-1.0`
(runs/release-1.0.rst): one `make signoff RECORD=1 RELEASE=1` on a clean
clone of commit 51ecf6f with an empty build folder, which built synthesis,
placement, the clock tree, routing, GDS, the routed ECO, the hand-off views
and every own check in one invocation, and then two sign-off runs on its
final database: the record run (`--record`, which wrote runs/signoff.csv)
and the release run (`--release`). The design, the flow and the checks of
this commit are those of 51ecf6f; the later commits hold the run records,
the renewed runs/signoff.csv and integration constraints, and a guard in
`make signoff-run`. The release run gave SIGNOFF PASS under the release
bars, so this release is signed off. The routed picture with its wires is
runs/routed.png (release-1.0).

| Target (SS 0.63 V 100 C unless noted) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Pass interval, back-to-back passes | at most 8,192 cycles | 8,192 | sign-off `goals`, bench `test=workload` (release-1.0) |
| Replay latency, grant to aligned window | at most 5 cycles | 5 at every offset | sign-off `goals`, bench `test=workload` (release-1.0) |
| Bench on the RTL, synthesized and final netlists | every run passes | 12 runs on each, passed | sign-off `bench`, `gatesim` (release-1.0) |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | sign-off `mutants` (release-1.0) |
| Line and branch coverage | 90% | 99.7% lines, 99.6% branches | sign-off `coverage` (release-1.0) |
| Register equivalence, RTL to layout | every register | passed: 17,318 of 17,324 next states proved, 0 differences in 64 random runs | sign-off `rtl` (release-1.0) |
| Cells | about 50,000 | 87,894 at synthesis (LANES 16, the smallest accepted), 93,122 in the final database | sign-off `size`, `make vt-share` (release-1.0) |
| Utilization of the L | 53% at the floorplan | 51.6% (outline rounded up to whole rows) | `make floorplan-check` (release-1.0) |
| Setup, every mode, SS and FF | slack at least 0 | +8.9 ps (func SS, cfg to core) | sign-off `slack` (release-1.0) |
| Hold, every mode, SS, TT and FF | slack at least 0 | +5.3 ps (FF, a scan hop in u_snap) | sign-off `slack` (release-1.0) |
| Insertion delay, core_clk / cap_clk / cfg_clk | 420 / 420 / 350 ps, within 5% | 423.2 / 420.2 / 349.3 ps | `make clock-report` (release-1.0) |
| Skew, core_clk / cap_clk / cfg_clk, SS (FF) | 80 ps | 65.0 (53.7) / 15.7 (12.9) / 15.2 (17.0) ps | `make clock-report` (release-1.0) |
| Skew, core to cfg sinks, with the cfg_clk offset, SS (FF) | 80 ps | 28.6 (30.4) ps; 99.6 (75.4) ps without the offset | `make clock-report` (release-1.0) |
| Clock and data slew | 60 ps clock at TT, 320 ps data | 46.8 ps clock at TT; 298.9 ps data at FF | sign-off `clocks`, `electrical` (release-1.0) |
| Detailed route | no violation | 0 | sign-off `routing` (release-1.0) |
| DRC and LVS | kit deck clean, pins on their nets | passed | sign-off `drc`, `lvs` (release-1.0) |
| Scan shift through all 16 chains at once | every chain | 16 of 16 on the final netlist | `make scan-shift` on the release-1.0 final netlist |
| Root pulses in func, shift and capture | as the test protocol states | 8 of 8 on the RTL and on the final netlist | `make pulse-count`, `make pulse-count-netlist` (release-1.0) |
| Four-state reset | no unknown control output after reset | passed | `make reset-x` (release-1.0) |
| scan_en to every scan enable | within the 8-cycle burst wait | 1,090.7 ps against 8,019.8 ps | `make scan-enable` (release-1.0) |
| SLVT share | at most 32% of cells | 0% of 93,122 (LVT only) | `make vt-share` (release-1.0) |
| Static IR drop, 3 mW per 256x128 bank and 2 mW per 256x64 bank | 3% per rail | 1.25% VDD (8.8 mV), 0.96% VSS at 89.0 mW | sign-off `power`, `ir` (release-1.0) |
| Sign-off, all modes and corners | SIGNOFF PASS | record run: SIGNOFF PASS (28 passed); release run (`--release`): SIGNOFF PASS (29 passed, `record` against the record run) | release-1.0 |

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

Release 1.1 is a functional ECO on the final database of release 1.0
(eco/): the RTL, bench, model and document changes are eco/threshold1.patch,
which make applies to a copy in build/eco1/source, and the ECO has its own
sign-off configuration, signoff/barite_srch_eco1.toml.

    make eco1          # patched copy, its synthesis, the cone comparison and the edit of release 1.0's database, routed, with final report and GDS
    make eco1-signoff-run # the ECO's sign-off run (RECORD=1 and RELEASE=1 as above)
    make signoff-eco1  # release 1.0 to its ECO, release 1.0's sign-off run, then the ECO, its sign-off run, views and own checks
    make eco1-layout-image # runs/eco1_routed.png, the ECO's cells marked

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

Nothing stands in `signoff/pending`. What is open or weak, from release-1.0:

- The design has 87,894 cells at synthesis at 16 lanes, against about 50,000
  planned: a lane synthesizes to about 1,335 cells, not the 420 of the first
  estimate (runs/first_synthesis.rst).
- The sign-off part of the `make signoff` of release-1.0 stopped at once
  with SIGNOFF ERROR, because `RECORD=1 RELEASE=1` asked the sign-off
  command to write runs/signoff.csv and compare with it in one run. The
  record run is the command that `make signoff RECORD=1` runs, and it ran
  on the untouched build afterwards; `make signoff-run` now refuses the two
  settings together. So the one invocation built and checked everything,
  but its own verdict line was the error, not the PASS.
- The routed ECO's first try stops on every run of this placement with
  DRT-1231 at u_regs/pass_start1[8]/SE, a pin of a held scan enable net that
  no edit touches; the second try routes that net again and is clean
  (runs/eco.rst). Why detailed routing finds no access point there is not
  known, and the stop costs about 25 minutes a run.
- The closure stages' input hash includes the checkout's path, so a build
  copied to another clone is rebuilt from the clock tree on.
- The SRAM views are typical only: every figure on a path or supply that
  crosses an SRAM is an estimate, and the SRAMs have no layout in the GDS.
- Without the cfg_clk offset that the integration notes ask of the modem,
  core-to-cfg skew is 99.6 ps at SS; timing is met over the whole offset
  range.
- In a clone outside the project's workspace, sign-off's `lock` check has
  nothing to compare and reads N/A; the release runs were made where the
  locked limits are present, and `lock` passed.
