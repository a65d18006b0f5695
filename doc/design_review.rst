Design review
=============

The plan was reviewed against the requirements before the RTL was written,
and again later for the cases below. Each row gives the failing case, its
severity, the fix now in the plan, and the test or run that covers it with
its result. Bench runs are named by their plusargs (``test=workload`` and so
on), and own scripts by their make target. Results are those of
release-1.0 (runs/release-1.0.rst), whose record sign-off run ran every
bench run on the RTL and on the synthesized and final netlists (``bench``,
``gatesim``) and passed them all.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The corner block's south half less the PCS banks has about 6,100 um2
       of free area, while the 64 lanes need about 8,100 um2, so lanes placed
       there start above 100% density although the L averages 53%.
     - high
     - The outline is derived from the synthesized area, the banks sit in
       the far corners of the arms, and the placer spreads the logic over the
       whole L at a target density of 0.50. Fences per unit were tried and
       made the placer diverge.
     - ``make floorplan-check`` on the placed database: worst region 49.0%
       of 12 (corner block, south-west), limit 70%, passed
   * - 2
     - With a registered res_ready, the pattern 1, 1, 0 drops the record
       offered while ready is 0, and 0, 1, 1 sends one twice. axi_bready and
       axi_rready fail alike.
     - high
     - res_ready, axi_bready and axi_rready go straight to the load enables
       of their output registers.
     - ``test=crossing`` (its backpressure part) and ``test=registers``
       (random ready patterns), passed; port timing in func and capture met
       at SS, TT and FF (sign-off ``slack``)
   * - 3
     - A select synchronized into scan_clk needs scan_clk edges to switch, so
       with scan_clk stopped the burst never starts, and the timer sees two
       clocks at every core sink in capture.
     - high
     - The scan leg is gated combinationally by test_mode and scan_en, which
       change only while scan_clk is low. The burst is an ICG on the
       free-running functional clock, opened by a counter that the
       synchronized fall of scan_en starts. Controller state resets to the
       functional leg.
     - ``make pulse-count`` and ``make pulse-count-netlist`` in all three
       modes, 8 of 8 on the RTL and on the final netlist; every register
       clock pin takes a clock of its mode (sign-off ``constrained``,
       ``crossings``), but no check lists the clocks at each root
   * - 4
     - Window start 803 needs word 100 again at the end, so the pass reads
       2,049 words in 8,196 cycles.
     - medium
     - The aligner keeps the first word's leading samples and appends them
       at the end, so every pass reads exactly 2,048 words.
     - ``test=workload`` (its offsets passes: every offset, with the latency
       measured at each), passed: interval 8,192 cycles, latency 5 cycles
       at every offset
   * - 5
     - cap_rst_n alone mid-capture leaves the read pointer ahead of the write
       pointer, so the core side sees 11 words in an 8-word FIFO.
     - medium
     - The FIFO's pointers reset with the core side only. A cap reset alone
       stops the writes and leaves both pointers running, and the core side
       drains and discards the words that the FIFO still holds.
     - ``test=reset_cap``, ``test=reset_sweep``, passed
   * - 6
     - A one-cycle cfg strobe is seen on two core edges, and a one-cycle core
       pulse can fall between cfg edges.
     - medium
     - Events cross as toggles or held requests and are edge-detected on the
       receiving clock.
     - ``test=crossing`` at both phases, passed
   * - 7
     - A change of references between passes takes 512 AXI writes, and a
       reference write during a pass lands at a rotated position.
     - medium
     - The 8,192-cycle interval applies to passes that share references.
       Reference writes to a busy channel are refused and flagged. In
       release 2.0 the reference stands still and a chip register per rail
       reads each sample's chip from it, so no write can land rotated. The
       refusal stays, because a write during a pass would change the chips
       of the rest of that pass.
     - ``test=workload`` (interval), ``test=refused`` (refused write),
       passed
   * - 8
     - core_rst_n alone mid-pass leaves every reference ring rotated, and
       flops behind a closed clock gate see no edge during a synchronous
       reset.
     - medium
     - A core reset clears references valid, and passes are refused until the
       references are loaded again. Every clock gate is forced open while its
       domain's reset is asserted. In release 2.0 nothing rotates, and the
       reference word gates are the exception to that rule, because the
       words have no reset and an open gate would load the write register
       over them. A core reset keeps the references as written and still
       clears references valid, so the mutant that ``test=reset_refs``
       caught in release 1.0 is now the design (row 26).
     - ``test=reset_core`` and ``make reset-x`` (four-state reset
       simulation), passed. ``test=reset_refs`` catches the mutant that
       leaves a reference word's clock gate closed during the core reset
       (sign-off ``mutants`` in release-1.0, 30 of 30 and 20 of 20 in
       control logic caught; rebuild1, without this run, caught 29 of 30).
   * - 9
     - A peak scan stalled by res_ready shares the PCS bank with the next
       pass's drain, so energies are lost.
     - medium
     - A scan is the tail of its pass, and the next pass starts only after
       every enabled channel's scan has read its region and put its last
       record into the result stream's output register, where that record
       can still wait for res_ready.
     - ``test=crossing`` (res_ready low during a scan with a pass queued),
       passed
   * - 10
     - An RVT tree with the controller, three buffer levels and two gates in
       series reaches 420 to 500 ps at SS, above the 420 ps target.
     - high
     - The tree, gates, controllers and flops are LVT, clocks route on M5 and
       above, at most one gate lies in series, and the tree is padded to the
       target last.
     - ``make clock-report`` on the ECO's database: insertion at SS 423.2,
       420.2 and 349.3 ps for core_clk, cap_clk and cfg_clk, each within 1%;
       skew 65.0, 15.7 and 15.2 ps at SS, within 80 ps, passed
   * - 11
     - A bank hanging from the north edge in R0 puts its clk pin at the
       closed end of a channel without cell sites, so the clock slew limit
       fails.
     - medium
     - Banks 0 to 3 are placed MX or R180 and banks 4 to 7 R0 or MY, so every
       clk pin faces the open end of its channel.
     - ``make floorplan-check``: orientation and pin side passed. Clock
       slew in sign-off ``clocks`` is at most 46.8 ps at TT (limit 60 ps) on
       every register and macro clock pin, passed (cause and fix of the
       earlier 104 ps in runs/clock_branches.rst)
   * - 12
     - A fixed 70 ps cfg_clk source latency does not scale with corner, so
       cfg-to-core hold reads optimistic at FF.
     - medium
     - The offset is a condition on the modem, given per corner with early
       and late values.
     - hold at FF on cfg-to-core paths, met (sign-off ``slack``, every
       mode, worst hold +5.3 ps in the core domain); ``make clock-report``:
       core-to-cfg skew 28.6 ps at SS with the 90 ps offset (99.6 ps
       without), 30.4 ps at FF with 45 ps (75.4 ps without)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - Back-to-back passes with window starts 7 and then 0 need the aligner
       output in the same four cycles.
     - medium
     - A delay line of 0 to 4 cycles after the aligned-window register, with
       the previous pass's tail windows inserted from their own registers,
       brings every pass to the mixer 9 cycles after its first grant.
     - ``test=workload`` (offset 7 then 0, back to back) with the replay
       channel's assertions, passed
   * - 14
     - A reset of cfg or core alone returns one end of a toggle crossing to
       0, so a false command or event follows.
     - medium
     - Both ends of every toggle are reset by the link reset, which either
       pin asserts, so they return to 0 together.
     - ``test=reset_cfg``, ``test=reset_core``, ``test=crossing``, passed
   * - 15
     - Core-to-cfg hold is timed only at the smallest cfg_clk offset, which
       is the optimistic end for that direction.
     - medium
     - Hold is timed in both directions over the whole offset range, from
       zero to the largest late value.
     - hold at FF in func mode, both directions, met on every cfg/core
       path
   * - 16
     - The burst races the scan_en tree, and no mode times that race.
     - medium
     - The burst starts 8 functional cycles after the synchronized fall of
       scan_en.
     - ``make pulse-count`` and ``make pulse-count-netlist``, 8 of 8;
       ``make scan-enable`` on the ECO's database: latest of 17,557 scan
       enables at 1,090.7 ps against a wait of 8,019.8 ps, met
   * - 17
     - A reset of cap or core alone in mid-capture leaves the two sides in
       different capture states.
     - medium
     - Either reset aborts the capture and marks the snapshot invalid, and
       passes are refused until a complete capture is stored. The capture
       front is free-running, and the core side stores only words taken
       after a capture command.
     - ``test=reset_cap``, ``test=reset_core``, passed

Third review
------------

THRESHOLD1, a peak threshold of its own for channel 1 (release 1.1), was
reviewed against the requirements, the patched interface specification and
plan, and the integration notes, without the RTL, bench or scripts. Results
are those of the ECO's database in build/eco1 (runs/eco1.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - Channel 0's threshold alone changes only by a THRESHOLD write, which
       also sets channel 1's, and a THRESHOLD1 write that puts channel 1's
       back. With channel 1 at 20,000 and channel 0 lowered to 800, a scan
       of channel 1 that starts between the two writes uses 800 and can
       send up to 256 noise records.
     - medium
     - None in the design, since a THRESHOLD write must set both thresholds
       so that release 1.0 firmware is unchanged. The interface
       specification states the window and its outcome, and asks that
       thresholds change while no pass with a scan is queued or running.
     - ``test=limits``: thresholds changed while a scan is held apply to the
       queued pass, passed on the RTL. A scan of channel 1 that starts
       between the two writes is not tested.
   * - 19
     - Channel 1 can start its scan a few core cycles after channel 0, so a
       THRESHOLD write that lands between the two starts gives the channels
       different values in one pass.
     - low
     - None in the design. The interface specification states that such a
       write applies to channel 1 in that pass and to channel 0 from the
       next.
     - not tested: no port shows the scan start, so the bench cannot place
       a write between the two starts
   * - 20
     - THRESHOLD at 0x1234 and THRESHOLD1 at 0xBE34, then a THRESHOLD write
       of 0x55AA with wstrb 0001: "the same value" reads as 0x12AA for
       THRESHOLD1, "byte for byte" as 0xBEAA.
     - low
     - Each strobed byte goes into both registers, and each keeps its own
       unstrobed bytes (0x12AA and 0xBEAA), as the specification now states
       with this example.
     - ``test=registers``: 40 strobed writes to THRESHOLD and THRESHOLD1
       with both read back, passed; an RTL that copies unstrobed bytes
       fails it
   * - 21
     - The checkout's interface specification still gives one threshold and
       DECERR above 0x054. Firmware written from it expects DECERR at 0x058.
     - medium
     - The frozen design keeps its documents, so release 1.1's specification
       is the patched copy. The README and the integration notes give
       THRESHOLD1, the DECERR rule of release 1.1 and where its
       specification is.
     - ``test=registers`` on the patched RTL (0x058 OKAY, 0x05C and above
       DECERR), passed
   * - 22
     - With 16 new flops the cfg chain is 346 flops long, so a 330-cycle
       load from the integration notes misses 16 bits, and a core chain
       would gain a cfg-to-core shift path.
     - medium
     - The new flops join the cfg chain only, and the integration notes
       give release 1.1's chain lengths and scan-enable count.
     - ``make eco1-scan-shift`` on the ECO's final netlist
   * - 23
     - The plan still says that no RTL change was made since eb22503 and
       that this commit is release 1.0.
     - low
     - The plan lists THRESHOLD1 under RTL freeze with its reason and
       describes the ECO in a section of its own.
     - the ECO's sign-off run

Fourth review
-------------

Two power changes of release 2.0 were reviewed against the requirements
and the plan: the standing reference in the correlator lanes, read by a
chip register per rail through a 128-to-1 multiplexer, and a clock gate in
front of every SRAM macro, worked through the tree stage and its repair as
they stand. Results are those of this review's runs on the changed RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - The pin that the tree stage holds back is now on the bank gate's
       output. The tree builder keeps the gate's CLK pin, like every clock
       gate, on its tree of gates (3 to 4 levels where the register tree
       has 6 to 7), with no sink behind it. The repair after the tree then
       finds no register leaf under the gate and hangs all ten banks
       straight back on their gates ("which has no register tree"), so no
       bank gets its buffer at the depth of its own registers. Bank 5's
       pin then arrives one ICGx5 after a gate-tree leaf (61 ps at SS and
       33 ps at FF into the 25 fF pin and 5 fF of wire), which is about the
       two levels of a gated tree (a branch and a leaf took 48 and 68 ps at
       SS in the clock branch record) ahead of its row, we and ce
       registers, or later if the tree builder's balancing pads a gate
       without sinks. The flow neither sets nor measures this arrival, and
       the bank inputs hold 50 ps at every corner and gave release 1.0's
       worst hold (-0.05 ps at FF on bank[5] addr_in[3]).
     - high
     - The tree stage holds back the gate's CLK pin instead of the macro's,
       since each bank gate drives only its macro. The repair after the
       tree puts the gate where ``sram_clkbuf_N`` goes now, just outside
       the macro at the pin and fed from the net that feeds the nearest
       register leaf. The gate then stands in for the leaf buffer (61 ps
       against 68 ps for a full leaf at SS), and ce still has the whole
       cycle less one leaf for the gate's enable setup of about 50 ps.
     - not tested, since no flow ran in this review. Hold at FF on the bank
       inputs (sign-off ``slack``) and clock slew at the macro pins
       (sign-off ``clocks``) cover the fix. ``make clock-report`` counts
       registers only and does not see a bank's arrival.
   * - 25
     - The plan forces every clock gate open during its domain's reset and
       names the reference word gates as the only exception. The ten bank
       gates take no reset (rst_n tied high), and the plan names neither
       them nor their place in the tree.
     - low
     - The plan lists the bank gates in Clocks and modes as a second
       exception, because nothing behind them is reset and the SRAM
       contents are not reset, and gives their place in the tree (row 24).
     - ``make reset-x`` with the bank gates closed in reset, passed; the
       12 runs of ``make bench``, passed
   * - 26
     - The plan's Verification section still says that the last mutant
       caught removed the core reset from a reference word's gate enable,
       and that ``test=reset_refs`` holds for any rotation of the ring.
       Release 2.0 builds that change in on purpose and has no ring.
     - low
     - The section says that ``test=reset_refs`` checks the references kept
       through a core reset, and that the reverse change, word gates held
       open during the reset, fails it because each open gate loads the
       write register over its word.
     - ``test=reset_refs``, passed. A copy of the RTL in the build folder
       with the word gates open during the core reset fails it (channel 0
       record 0 energy 0x8868 where 0xD522 is expected) and still passes
       ``test=reset_core``.
   * - 27
     - The chip registers load in the same cycle as the sample index that
       selects their chip. position, or dec_first from replay channel 0
       through the index select, drives the selects of the 32 multiplexers
       spread over the channel's lanes, and each multiplexer is seven levels
       deep, all within one 1 ns cycle at SS. u_corr0 was synthesized alone
       (Yosys and ABC, LVT SS) and placed at a density of 0.50 in the
       94.5 x 113.4 um region that channel 0's lanes fill in release 1.1,
       with the flow's wire model, ``repair_design`` and ``repair_timing``,
       ideal clocks, 30 ps uncertainty and 5% derate. position[3] then
       reaches lane 3's chip_i at -16.9 ps: 98 ps in the register, 649 ps
       of buffer chains and predecode across the region and 222 ps in the
       last five multiplexer levels. 11 more of the 32 chip registers are
       within +30 ps, and dec_first from the region's north-east corner
       meets by +0.3 ps. The block adds 5% on the clock paths that the chip
       gate's branch does not share with position and with replay 0's
       decimator (about 25 ps for 250 ps on each side), and dec_first
       starts in the north strip, outside that region. The same path is
       timed in capture.
     - high
     - Each lane takes its chip index from a 7-bit register of its own on
       chip_clk, which loads the index of the next sample (index + 1,
       modulo 128, computed once per channel). The multiplexers' selects
       then start and end inside one lane. The first sample of a pass reads
       chip 0 through a last 2-to-1 select on dec_first, so the copy needs
       no reset and a pass cut short leaves nothing behind. dec_first keeps
       one select level and its fan-out to the lanes' 64 chip registers.
       The 224 new registers are clocked once per sample, about 0.07 mW at
       their clock pins at the workload.
     - not tested, since the testbench runs without delays and no flow ran
       in this review. Setup at SS in func and capture (sign-off ``slack``)
       covers the fix. ``test=workload`` (back-to-back passes) and
       ``test=reset_core`` and ``test=reset_refs`` (a pass after a core
       reset mid-pass) cover its function, and passed on the present RTL.

Release 2.0's build
-------------------

Four faults were found after the fourth review, and not by a review: row 28
by the own clock report on release 2.0's final database, rows 29 to 31 by
reasoning about resets asserted alone, each then shown by a simulation that
fails on the RTL before its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 28
     - core_clk's registers spread over 108.2 ps at SS and 86.3 ps at FF
       (80 ps allowed), and cap_clk's mean insertion is 388.4 ps (420 ps
       +-5%), in runs r20c and release-2.0. One branch buffer of the
       register tree drove 23 leaves over 100 x 80 um, whose western
       leaves came 51 to 61 ps after the mean, while the trees behind
       u_corr0's accumulator, dump and chip gates and u_snap's read arm 1
       came up to 47.5 ps before it. The ECO pads each clock root by the
       extracted mean but read the root's arrival through the shift leg's
       scan_en data path, which a new port buffer on scan_en made 23.3 ps
       later, so cap_clk took no pad.
     - high
     - The ECO reads each root's arrival for its own clock. After the
       tree, late branches are split, with registers behind a gate counted
       at the gate's leaf, and early gates are padded ahead of their clock
       pin, except gates whose enable comes from cfg_clk
       (flow/branch_split.tcl, ``CTS_SKEW_REPAIR=1``). Padded, those gates
       cost 26 to 28 ps of setup on u_sched's command path at global
       routing (run r27a), since hold repair puts its delay cells on the
       decode cone that their registers share with the enables; with the
       registers' hold delay at their own D pins first
       (``CTS_SKEW_REPAIR=2``, variant J2) they cost none. With option 2,
       now the default, run r30a's tree met skew; its core_clk came out
       slower, and the last stage of master swaps (flow/mend.tcl) brings
       the insertion into the band by SLVT on the cells that every
       core_clk register shares.
     - ``make clock-report``, failed in the release-2.0 run and in runs
       r27b and r27c (core_clk skew 82.3 ps at SS) and r30a (core_clk
       insertion 441.8 ps at SS, skew 59.6 ps); passed in run r30b:
       core_clk 428.4 ps, cap_clk 417.6 ps and cfg_clk 355.7 ps at SS,
       core_clk skew 59.6 ps at SS and 43.3 ps at FF.
   * - 29
     - A reset asserted alone reached another domain as data at any point of
       that domain's cycle. The reset synchronizers cleared asynchronously,
       and the link reset (core_rst_n and cfg_rst_n) and the FIFO reset
       (core_rst_n and cap_rst_n) were read by flops of a domain that was not
       itself in reset. At the edge where the fall landed, some of those
       flops could take the new value and others the old, so a command could
       get no AXI response or two, and a cut capture no abort event, a
       doubled one, or a valid snapshot without its last word.
     - high
     - Each domain takes each reset pin that it reads through a two-stage
       synchronizer of its own without an asynchronous clear
       (``srch_reset_edge``). The cfg domain also takes its own pin through
       a second synchronizer whose clear quiets the AXI slave at once (row
       31). The link reset is one core_clk signal
       read by both sides. The FIFO's pointers reset with the core side
       only, and a cap reset alone stops the writes.
     - ``make reset-split``, passed; ``make reset-split-fail`` shows the
       RTL before the change failing the command and last-word cases.
       Laid out in runs r27b and r27c, with row 30 in runs r30a and
       r30b (r30b's record run gave SIGNOFF PASS, 28 passed), and with rows
       30 and 31 in run r45a, whose record and release runs gave SIGNOFF
       PASS.
   * - 30
     - A cfg reset alone that fell in the half cycle before a command left
       for the core side let the command leave while the cfg registers
       cleared and the forced-open queue gate reloaded the command word from
       the idle bus, so the core side wrote a reference word or pushed a
       pass with values that no write had given (channel 0, lane 0, word 0
       for a REF_DATA write to channel 1; a pass with window starts and NCO
       words of 0).
     - high
     - The cfg side sends no command while its reset is asserted. From a
       command's send until its acknowledge or the link reset, its payload
       registers (command word, PASS_START0/1, PASS_FREQ0/1, REF_INDEX)
       are neither reset nor reloaded, and their gates are not forced
       open.
     - ``make cfg-reset``, passed: falls of cfg_rst_n alone in 250 ps steps
       from 1 ns before to 6 ns after a REF_DATA, PASS_CTRL, COMMAND
       capture and SNAP_DATA handshake, with held and random idle bus
       values, 58 points each; ``make cfg-reset-fail`` shows the RTL before
       the change failing 6 REF_DATA and 4 PASS_CTRL points. The COMMAND
       and SNAP_DATA cases failed on neither RTL. Laid out in run r30a;
       r30b's record run gave SIGNOFF PASS (28 passed). With row 31 laid
       out and signed off in run r45a.
   * - 31
     - The fix of row 30 read the cfg domain's asynchronous copy of
       cfg_rst_n at a command's send edge, in the send decision and in the
       hold of the payload registers. A fall within the setup and hold
       window of that edge could reach cmd_toggle, cmd_code, the payload
       registers and their clock gates at different edges, so the core side
       took a REF_DATA write to channel 0, lane 0, word 0, a pass with
       cleared window starts or NCO words, a PASS_CTRL write as a REF_DATA
       write, or a SNAP_DATA read as a second push of the last pass.
       Two-state simulation gives every flop the same value, so
       ``make cfg-reset`` could not see it.
     - high
     - Every cfg register reads a two-stage copy of cfg_rst_n without a
       clear (``u_cfg_rst``). A second copy with an asynchronous clear
       (``u_cfg_bus_rst``) is read only by the AXI ready and response
       flops, which leave reset with the synchronous copy.
     - ``make cfg-reset-split``, passed on fb4f471: each flop that reads a
       reset-derived signal has its own copy, delayed by 1 to 40 ps and
       drawn again every round, and the fall is swept from 60 ps before to
       20 ps after the send edge of each command in 2 ps steps; ``make
       cfg-reset-split-fail`` shows the RTL before the change failing 9
       REF_DATA, 12 PASS_CTRL, 8 COMMAND and 7 SNAP_DATA points of 41.
       ``make cfg-reset``, ``make reset-split`` and sign-off's
       ``crossings`` passed, the last on the placed database of run r37a
       and in the record and release runs of run r45a (SIGNOFF PASS).
