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

![The ECO of release 1.1: the macros and the 531 cells that it added (release-1.1, make eco1-layout-image; the same picture as eco1d's)](runs/eco1_routed.png)

This commit holds release 1.0 and release 1.1.

Release 1.0 (run `release-1.0`, runs/release-1.0.rst, commit 51ecf6f) is
signed off: one `make signoff RECORD=1 RELEASE=1` on a clean clone with an
empty build folder built synthesis to GDS, the routed ECO, the hand-off
views and every own check, and the record run and the release run on its
final database gave SIGNOFF PASS. Its design and flow stand unchanged, so
`make signoff` still rebuilds its database. This commit corrects the late
cfg_clk offsets at TT and FF (75 and 65 ps, from 65 and 45 ps; integration
notes, cfg_clk offset), and release 1.0's database passes sign-off under
them too (SIGNOFF PASS, 29 passed, run `r10-offset`).

Release 1.1 adds THRESHOLD1 (0x058), a peak threshold of its own for
channel 1, as a functional ECO on release 1.0's routed database (eco/).
Release 1.1 (run `release-1.1`, runs/release-1.1.rst, commit 8a1d3a1) is
signed off: one `make signoff-eco1 RECORD=1` on a clean clone with an empty
build folder built release 1.0's database, ran release 1.0's sign-off run
(SIGNOFF PASS, 28 passed), built the ECO, its views and own checks, and ran
the ECO's record run (SIGNOFF PASS, 29 passed) in 4 h 36 min; then `make
eco1-signoff-run RELEASE=1`, in a run of its own on the same build at commit
6633ff9 (runs/signoff.csv from the record run), gave SIGNOFF PASS (30 passed, `record` against the record
run). The ECO's tries before it are runs eco1, eco1b, eco1c and eco1d
(runs/eco1.rst, runs/eco1c.rst, runs/eco1d.rst); release-1.1 repeats
eco1d's figures.

Between the two releases: THRESHOLD reads channel 0's threshold and a
write sets both, THRESHOLD1 reads and sets channel 1's, 0x058 answers OKAY
and DECERR starts at 0x05C. The ECO added 531 cells (16 registers, 454
logic cells, 25 fanout buffers beside database drivers, 13 repair and 22
hold buffers, 1 tie), removed 337, moved and resized none, and routed 1,876
nets again.

| Target (SS 0.63 V 100 C unless noted) | Limit | Release 1.0 (run release-1.0, commit 51ecf6f) | Release 1.1 (run release-1.1, commit 8a1d3a1) |
| --- | --- | --- | --- |
| Pass interval, back-to-back passes | at most 8,192 cycles | 8,192 | 8,192 |
| Replay latency, grant to aligned window | at most 5 cycles | 5 at every offset | 5 at every offset |
| Bench on the RTL, synthesized and final netlists | every run passes | 12 runs on each, passed | 12 runs on each, passed |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | 100%, 100% of control |
| Line and branch coverage | 90% | 99.7% lines, 99.6% branches | 99.7% lines, 99.6% branches |
| Register equivalence, RTL to layout | every register | passed: 17,318 of 17,324 next states proved, 0 differences in 64 random runs | passed: 17,334 of 17,340 proved; final netlist equal to the patched synthesis (17,343 of 17,343) |
| Cells | about 50,000 | 87,894 at synthesis (LANES 16, the smallest accepted), 93,122 in the final database | 88,040 at synthesis, 93,442 in the final database |
| Utilization of the L | 53% at the floorplan | 51.6% (outline rounded up to whole rows) | unchanged floorplan |
| Setup, every mode, SS and FF | slack at least 0 | +8.9 ps (func SS, cfg to core) | +10.8 ps (func SS, the same cfg-to-core path) |
| Hold, every mode, SS, TT and FF | slack at least 0 | +5.3 ps (FF, a scan hop in u_snap) | +3.7 ps (FF, u_replay0, 1.6 ps given away: open items) |
| Insertion delay, core_clk / cap_clk / cfg_clk | 420 / 420 / 350 ps, within 5% | 423.2 / 420.2 / 349.3 ps | 423.5 / 420.2 / 351.9 ps |
| Skew, core_clk / cap_clk / cfg_clk, SS (FF) | 80 ps | 65.0 (53.7) / 15.7 (12.9) / 15.2 (17.0) ps | 64.7 (53.5) / 15.7 (12.9) / 16.6 (17.5) ps |
| Skew, core to cfg sinks, with the cfg_clk offset, SS (FF) | 80 ps | 28.6 (30.4) ps; 99.6 (75.4) ps without the offset | 33.8 ps at 90 ps (26.7 ps at 65 ps); 97.9 (75.4) ps without |
| Clock and data slew | 60 ps clock at TT, 320 ps data | 46.8 ps clock at TT; 298.9 ps data at FF | 47.8 ps clock at TT; 301.9 ps data at SS |
| Detailed route | no violation | 0 | 0 |
| DRC and LVS | kit deck clean, pins on their nets | passed | passed |
| Scan shift through all 16 chains at once | every chain | 16 of 16 on the final netlist | 16 of 16, the cfg chain 346 flops |
| Root pulses in func, shift and capture | as the test protocol states | 8 of 8 on the RTL and on the final netlist | 8 of 8 on the RTL and on the final netlist |
| Four-state reset | no unknown control output after reset | passed | passed |
| scan_en to every scan enable | within the 8-cycle burst wait | 1,090.7 ps against 8,019.8 ps | 1,089.8 ps against 8,018.8 ps |
| SLVT share | at most 32% of cells | 0% of 93,122 (LVT only) | 0% of 93,315 |
| Static IR drop, 3 mW per 256x128 bank and 2 mW per 256x64 bank | 3% per rail | 1.25% VDD (8.8 mV), 0.96% VSS at 89.0 mW | 1.25% VDD at 89.0 mW |
| Sign-off, all modes and corners | SIGNOFF PASS | record run: SIGNOFF PASS (28 passed); release run (`--release`): SIGNOFF PASS (29 passed, `record` against the record run) | record run: SIGNOFF PASS (29 passed); release run (`--release`): SIGNOFF PASS (30 passed, `record` against the record run) |

Release 1.0's figures come from its record and release runs and its own
checks (runs/release-1.0.rst). Release 1.1's come from the record and release
runs of `signoff/barite_srch_eco1.toml` and the `eco1-*` own checks of run
release-1.1 (runs/release-1.1.rst), which equal run eco1d's.

Views for an integrator: release 1.0's are those of `make views`
(build/closure/views, from build/eco/results/6_final.odb), release 1.1's
those of `make eco1-views` (build/eco1/views, from
build/eco1/results/6_final.odb); each holds GDS, LEF, Liberty per mode and
corner, netlist, SPEF and integration constraints. constraints/integration
holds release 1.1's integration constraints. The two releases have the same
pins, outline and clocks; release 1.1's Liberty and netlist differ by the
ECO's cells (integration notes, Release 1.1).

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
| `eco/` | release 1.1: the patch, the cone comparison, the database edit and its make targets |
| `scripts/` | own checks: floorplan, clock report, SLVT share, scan shift, scan_en delay, pulse count, reset |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | plan, interface specification, integration notes, design review |
| `runs/` | run table, run records and layout pictures |

## Open items

signoff/pending is empty: both releases pass every check of their
configurations. What is open or weak:

- In the release-1.1 invocation, release 1.0's sign-off run got the
  invocation's `RECORD=1` from make and ran with `--record`; it wrote the
  committed release-1.0 figures unchanged, so runs/signoff.csv did not
  change, but it made no record comparison. Commit 6633ff9 gives that run
  `RECORD=` and `RELEASE=`; no run has used the mended line yet.
- The ECO gave 1.6 ps of hold margin away at FF (+5.3 to +3.7 ps) on
  `u_replay0/pass_freq[8]` to `u_replay0/phase_step[8]`, a path that it
  does not touch: two held core_clk trunk nets read 2.2 and 2.5 fF more in
  the extraction, from new wires routed beside them, and the capture clock
  arrives 2.8 ps later (runs/eco1d.rst). Setup gained 1.9 ps (+10.8 ps).
- The ECO's repairs judge the new nets on the flow's wire model and
  placement estimates; the routed result is judged only by sign-off. In run
  eco1c an estimate-based choice of clock leaf left 71.0 ps of clock slew
  (runs/eco1c.rst), which the leaf rule of eco1d removed.
- Two cases of the design review of THRESHOLD1 are stated in the interface
  specification but not tested: a scan of channel 1 that starts between a
  THRESHOLD write and the THRESHOLD1 write after it, and a THRESHOLD write
  between the two channels' scan starts (doc/design_review.rst, rows 18 and
  19).
- The cone comparison takes a cone that meets no changed module and keeps
  its leaves as unchanged without proving it; sign-off's `equiv` on the
  final netlist is the proof (passed in runs eco1, eco1c, eco1d and
  release-1.1).
- The design has 87,894 cells at synthesis at 16 lanes (88,040 with
  THRESHOLD1), against about 50,000 planned: a lane synthesizes to about
  1,335 cells, not the 420 of the first estimate (runs/first_synthesis.rst).
- Release 1.0's ECO keeps the held wire cut that stops a routing try with
  DRT-1231 (ECO_KEEP_CUTS=1), so that it still rebuilds release 1.0's
  database. An empty build now starts with that pin's net released
  (flow/eco_release_pins.txt) and routed clean in one try in run
  release-1.1 (2,335 s against 3,991 s for two tries). The cause is in
  runs/drt_access.rst, and the functional ECOs drop such cuts.
- The SRAM views are typical only: every figure on a path or supply that
  crosses an SRAM is an estimate, and the SRAMs have no layout in the GDS.
- Without the cfg_clk offset that the integration notes ask of the modem,
  core-to-cfg skew is 99.6 ps at SS; timing is met over the whole offset
  range.
- In a clone outside the project's workspace, sign-off's `lock` check has
  nothing to compare and reads N/A; the release runs were made where the
  locked limits are present, and `lock` passed.
