Barite-SRCH plan
================

Barite-SRCH is the dual-SIM replay searcher of a dual-standby 5G handset
modem. When the paging occasions of the two SIMs overlap, the digital front
end (DFE) delivers one capture that spans both carriers. The block stores that
capture and replays it through two independent channels, one per SIM, at
1 GHz. Each channel correlates the replayed samples against firmware-loaded,
sign-quantized PSS or PDCCH DMRS references and accumulates the energy of
every hypothesis and timing bin across captures. Peaks leave on a 64-bit
valid/ready result stream.

The block is one flat hard macro, ``barite_srch``, in ASAP7, with three clock
domains, three test modes and ten SRAM macros. Ports and registers are
specified in the interface specification (Barite-SRCH interface). This
document specifies the function, the pipeline, the clocking, the floorplan
and the physical targets.

Data flow
---------

.. code-block:: text

   dfe_i/q -> capture front -> capture FIFO -> snapshot store (8 banks)
                 (cap_clk)      (cap->core)        |            |
                                          channel 0 read    channel 1 read
                                                   |            |
                                      aligner, NCO mixer, decimate-by-8
                                                   |            |
                                      LANES correlator lanes (each)
                                                   |            |
                                      energy unit, PCS bank, peak scan
                                                    \          /
                                                   result stream

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Snapshot
     - 2,048 words of 8 samples (16,384 samples, 266.7 us at 61.44 Msps)
   * - Sample in the store
     - 16 bits: I in bits 7:0, Q in bits 15:8, two's complement
   * - Pass
     - 16,384 samples, 8,192 core cycles, 2,048 decimated samples
   * - Segment (timing bin)
     - 128 decimated samples, 512 core cycles; 16 per pass
   * - Lanes per channel
     - ``LANES`` (32 planned, 16 to 48 accepted); one hypothesis per lane
   * - PCS bank
     - 256 words of 64 bits: 64 hypotheses of 16 bins, 16-bit energies

Function
--------

The arithmetic below is exact. The reference model in ``model/`` implements
it and is the reference for the testbench. All values are two's complement
unless stated. ``>>>`` is an arithmetic shift (rounding toward minus
infinity), ``sat(x, n)`` clamps to the signed n-bit range.

Capture front
~~~~~~~~~~~~~

The DFE delivers one complex sample (``dfe_i``, ``dfe_q``, 12 bits each)
with ``dfe_valid`` at 122.88 Msps, which is one sample in every four cap_clk
cycles. A sample is accepted when at least four cycles have passed since the
previously accepted one, counted on the registered ``dfe_valid``. The first
sample after the cap reset is always accepted. A sample that comes earlier is
dropped, and the word it belonged to is marked as a gap (see below).

Accepted samples x[n] (n counts from the end of the cap reset; the delay line
starts at zero) are filtered by an 11-tap halfband filter and decimated by 2.
Output y[m] is formed after every second accepted sample (n = 2m + 1):

.. code-block:: text

   h = [3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3]
   acc[m] = sum_{k=0..10} h[k] * x[2m + 1 - k]        (x[n] = 0 for n < 0)
   y[m]   = sat((acc[m] + 4096) >>> 13, 8)

I and Q are filtered alike. One multiplier-accumulator serves both rails: the
four distinct coefficients (3, -25, 150 on pre-added symmetric pairs, and 256
on the centre tap) take four cycles a rail, eight cycles an output, which is
exactly the eight cap_clk cycles between outputs. The pre-added pairs are
held when the odd sample arrives, so the next sample can enter the delay line
while the multiplier-accumulator works.

Eight consecutive outputs y[8w] .. y[8w+7] form capture word w. Sample k of
a word occupies bits 16k+15 .. 16k, with I in the low byte. A word goes to the
capture FIFO 12 cap_clk edges after the edge that registers the valid of its
last input sample. Word w carries the gap mark when a sample was dropped after
accepted sample 16w - 1 and before accepted sample 16w + 15, or when the word
before it was dropped because the FIFO was full or its write side was in reset
(as it is during a core reset). The core side therefore always learns of lost
words from the next word that arrives.

Snapshot store
~~~~~~~~~~~~~~

Word w (0 to 2,047) lives in bank w[2:0] at row w[10:3]. A free-running 2-bit
slot phase, counted from the core reset, grants the banks:

.. list-table::
   :header-rows: 1

   * - Phase
     - Access
   * - 0
     - channel 0 read (one word)
   * - 1
     - capture write (one word from the FIFO)
   * - 2
     - channel 1 read
   * - 3
     - debug read from the register file (``SNAP_DATA``)

The slot phase is CYCLE mod 4. The grant edge is the clock edge that ends the
cycle in which the slot phase has that value. At the grant edge the bank-side
address and enable registers of the addressed bank load. Each channel
therefore gets one word every 4 cycles, which is what it consumes at 2
samples a cycle, and no access ever stalls.

Read path, counted in edges from the grant edge (edge 0):

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - bank-side address and enable registers
   * - 1
     - the SRAM samples its address
   * - 2
     - arm register: 4:1 select of its own four banks (north arm banks 0-3,
       east arm banks 4-7)
   * - 3
     - channel input register: 2:1 select of the two arms
   * - 4
     - aligner stage 1
   * - 5
     - aligned-window register

The replay latency is therefore 5 cycles, the limit, and no stage may be
added on this path.

A capture stores the next 2,048 words that the core side takes from the FIFO
after the capture starts, as words 0 to 2,047. A word taken in the same cycle
as the start is discarded. The snapshot becomes valid at the grant edge of
word 2,047's write. The core side takes a word from
the FIFO in every phase-1 slot in which the FIFO is not empty, and discards it
when no capture is in progress. A capture ends with the snapshot valid. A
capture is aborted, and the snapshot marked invalid, when a word with the gap
mark arrives as its word 1 to 2,047 (a gap before word 0 lies before the
capture, as it does after a core reset) or when the core domain's copy of
cap_rst_n is low while it runs. A capture whose word 2,047 is written no later
than the edge at which that copy falls completes. The snapshot is also invalid
after a core reset. A pass is refused while the snapshot is invalid or a
capture is in progress, and a capture is refused while a pass is queued or
running.

Replay channel
~~~~~~~~~~~~~~

A pass has, for each enabled channel, a window start s (0 to 16,383) and a
32-bit NCO frequency word F. The channel replays the whole snapshot as a ring
starting at sample s: window sample j (0 to 16,383) is snapshot sample
(s + j) mod 16,384.

The channel reads words s[13:3], s[13:3] + 1, ... (mod 2,048), exactly 2,048
words in 8,192 cycles. The aligner keeps the first word's samples that lie
before s and appends them after the last word. It registers one window of two
samples a cycle.

Each word arrives at the channel input register at edge 3 after its grant.
With offset o = s mod 8 and D = ceil(o / 2), the first word holds 4 - D whole
windows. They are registered from edge 5 on, one a cycle, so window 0 is
registered exactly 5 edges after the grant of the last word it needs. Every
later word's windows are registered in the four cycles from edge 5 after its
grant, the first of them straddling into the word for odd offsets. The kept
samples form the last D windows of the pass, which are built from the
channel's own tail registers.

Between the aligned-window register and the mixer sits a delay line: 4 cycles
for the first word's windows and 4 - D cycles for all others, with the tail
windows inserted at its output. Window j of every pass therefore reaches the
mixer 9 + j cycles after the pass's first grant, whatever its offset, and
back-to-back passes with different window starts follow each other without a
gap or an overlap.

NCO mixer. The phase of window sample j is p_j = (j * F) mod 2^32, starting
at 0 for every pass. The phase index is p_j[31:26]. With

.. code-block:: text

   C[k] = round(127 * cos(2 * pi * k / 64))
   S[k] = round(127 * sin(2 * pi * k / 64))      (round half away from zero)

the mixed sample is

.. code-block:: text

   u_I = (x_I * C + x_Q * S) >>> 7
   u_Q = (x_Q * C - x_I * S) >>> 7

which never exceeds 180 in magnitude, so 9 bits hold it. Two samples are
mixed each cycle from one 32-bit phase
accumulator that advances by 2F.

Decimate-by-8 filter. The filter sums eight consecutive mixed samples and
scales the sum:

.. code-block:: text

   d_I[m] = (sum_{j=8m..8m+7} u_I[j]) >>> 3        (10 bits)

and alike for Q, giving 2,048 decimated samples a pass, one every 4 cycles.
The result fits 9 bits and is carried sign-extended to 10.

Correlator
~~~~~~~~~~

Each lane holds one hypothesis: a 128-chip complex sign reference, chip c
having r_I[c] and r_Q[c] in {+1, -1} (a stored 1 is -1). Decimated sample m
of a pass belongs to segment b = m >> 7 and meets chip c = m mod 128. Each
lane accumulates

.. code-block:: text

   A_I[b] = sum_{c=0..127} ( d_I[128b + c] * r_I[c] + d_Q[128b + c] * r_Q[c] )
   A_Q[b] = sum_{c=0..127} ( d_Q[128b + c] * r_I[c] - d_I[128b + c] * r_Q[c] )

in 18 bits (the product of the sample with the conjugate reference). At the
end of a segment every lane copies its accumulator pair into its dump
register and restarts.

The reference stands still. With every decimated sample m, a chip register
per rail loads chip m mod 128 of its rail from the reference through a
128-to-1 multiplexer, on the same edge that loads the broadcast register, so
the chip register drives the product while the sample is accumulated. Each
lane holds a copy of the chip index for its multiplexers, loaded with
(m + 1) mod 128 at sample m, so the selects start from a register inside the
lane. The first sample of a pass reads chip 0 whatever the copy holds, so
the chip of a sample follows from m alone and no state is carried over from
an earlier pass. Only the chip registers and the index copy of a lane are
clocked per sample, and the multiplexers' inputs stand still.

.. list-table::
   :header-rows: 1

   * - Register (per lane)
     - Bits
     - Clock gate
     - Loads
   * - reference words 0 to 7
     - 8 x 32
     - one per word
     - a REF_DATA write of that word
   * - chip registers
     - 2 x 1
     - one per channel
     - every decimated sample
   * - chip index copy
     - 7
     - one per channel
     - every decimated sample
   * - accumulators
     - 2 x 19 (two 9-bit halves and a carry)
     - one per channel
     - every decimated sample, and once more at the segment end
   * - dump register
     - 2 x 18
     - one per channel
     - the segment end and every drain step

The gate of a reference word opens only for a write of that word, so a write
needs no hold path and the reference sees no clock edge during a pass. These
gates are an exception to the rule in Clocks and modes that a gate is forced
open during its domain's reset. The words have no reset, and an open gate
would load the write data register over them, so a core reset leaves every
reference as it was written. The core reset still clears references valid
(Barite-SRCH interface, section Resets), and writing word 7 of the last lane
sets it again over the kept words.

The dump registers form a shift chain that the energy unit drains.

References are written only while the channel is idle, because the scheduler
refuses a write to a channel with a pass queued or running. A write that
reached a lane during a pass would take effect from the next sample that
reads one of its chips. A pass cut short by a core reset leaves
nothing to realign, since the next pass starts at chip 0.

Energy unit and partial-correlation store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After each segment the energy unit drains the dump registers in lane order,
one lane every 2 cycles, and forms

.. code-block:: text

   E = min((A_I^2 + A_Q^2) >> shift, 65535)

with the pass's shift (0 to 31). Lane l writes hypothesis h = base + l, bin b.
PCS word {h, b[3:2]} holds bins 4k to 4k + 3 of one hypothesis, bin b in bits
16(b mod 4) + 15 .. 16(b mod 4). In an overwrite pass the energy replaces the
stored value; otherwise it is added with saturation at 65,535. The read and
the write of one lane take the bank's two cycles, and no two lanes of one
drain touch the same word, so the read-modify-write needs no bypass. A drain
of 48 lanes takes 96 cycles of a segment's 512.

Peak scan. A pass with the scan flag scans its region after its last drain:
words {h, k} for h = base .. base + LANES - 1 and k = 0 .. 3 in address order,
and each bin in ascending order. Every energy strictly greater than the
threshold of its channel (THRESHOLD for channel 0, THRESHOLD1 for channel 1)
leaves as one record. Each channel takes its threshold when its scan starts,
so a threshold written while a pass is queued, or running but not yet
scanning, applies to that pass's scan.
A record is held until the result stream accepts it. The scan is the tail of
its pass: the next pass starts only after the last record of every enabled
channel has been taken into the result stream's output register, so no scan
read ever meets a drain of the next pass on the bank. The scan reads one word
in at most 5 cycles and offers at most one record every 2 cycles.

Result record
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - energy
   * - 19:16
     - bin
   * - 25:20
     - hypothesis (base + lane)
   * - 26
     - channel
   * - 34:27
     - pass tag
   * - 63:35
     - bits 28:0 of the pass start stamp (``PASS_STAMP``)

Records of one channel leave in scan order. When both channels offer a record
in the same cycle, the channel that did not send the previous record goes
first, so the interleaving of the two channels is not fixed.

Pass scheduling
~~~~~~~~~~~~~~~

A pass descriptor (both channels' window starts and NCO words, channel
enables, hypothesis base, shift, overwrite and scan flags, tag) is pushed into
a queue of 2 entries. A pass starts both channels together: channel 0's first
grant is in a phase-0 slot and channel 1's two cycles later. The pass start
stamp is the core cycle count in the cycle that ends with channel 0's first
grant. When the next descriptor is waiting, the next pass starts exactly
8,192 cycles after the previous one, unless the previous pass scans, in which
case it starts in the first phase-0 slot after the scan ends. The pass is done
when the last drain of every enabled channel has been written and its scan,
if any, has read its region and put its last record into the result stream's
output register.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - core_clk
     - 1.000 ns
     - snapshot store, replay channels, correlators, PCS, scheduler
   * - cap_clk
     - 2.0345 ns (491.52 MHz)
     - capture front, write side of the capture FIFO
   * - cfg_clk
     - 2.000 ns, synchronous 1:2 to core_clk
     - AXI4-Lite register file
   * - scan_clk
     - 10.0 ns
     - every chain in shift, the cfg domain in capture

core_clk and cap_clk each pass through an on-chip clock controller
(``u_core_occ``, ``u_cap_occ``). cfg_clk passes through a test clock mux
(``u_cfg_cmux``).

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - core and cap roots
     - cfg root
   * - func
     - 0
     - x
     - functional clock
     - cfg_clk
   * - shift
     - 1
     - 1
     - scan_clk
     - scan_clk
   * - capture
     - 1
     - 0
     - burst of 1 or 2 functional pulses
     - scan_clk

Each controller has a functional leg through an ICG and a scan leg through an
AND gate, joined by an OR gate. The ICG enable comes from a register, so no
case analysis holds it constant. The scan leg is gated by test_mode and
scan_en, which the test protocol changes only while scan_clk is low and the
burst gate is closed. In capture, each controller synchronizes the fall of
scan_en into its free-running functional clock (two stages), waits
``OCC_WAIT`` = 8 functional cycles so that scan_en has settled at every scan
flop and clock gate, then opens its ICG for exactly one pulse
(test_burst_len 0) or two (test_burst_len 1). It closes until scan_en rises
again. The cfg domain takes one scan_clk pulse afterwards. Controller state
resets to the functional leg.

cfg_clk and core_clk are timed as a synchronous pair. Single-cycle events
between them cross as toggles or as requests held until acknowledged, and
are edge-detected on the receiving clock, so each event is seen exactly once.
The toggles and their receiving copies on both sides are reset by the link
reset, one core_clk signal that is low while the core domain's copy of
core_rst_n or of cfg_rst_n is low and that both sides read. The two ends of a
toggle therefore enter and leave reset within one core cycle, and a reset of
one domain alone creates no event and loses only the events in flight. The
cfg side sends no command while its own reset is asserted, and the registers
that the core side reads as a command's payload (the command word,
PASS_START0/1, PASS_FREQ0/1 and REF_INDEX) hold from the command's send
until its acknowledge or the link reset, so the core side carries a command
out as written or not at all.

The capture FIFO's pointers reset with the core side only. A core reset
clears the read side at once, and the write side, which it holds full, once
core_rst_n has passed into cap_clk. A cap reset stops the writes and leaves
both pointers running, so the core side never sees the write pointer jump,
and the core side drains and discards the words that the FIFO still holds.

Clock gates are ICG cells behind the ``srch_clock_gate`` wrapper, with the
test enable on scan_en. Each is forced open while its domain's reset is
asserted, so synchronous resets reach the gated flops. The gates of the
command word and of PASS_START0/1 and PASS_FREQ0/1 are forced open only
while no command is in flight. At most one gate lies in series below a
root.

Two kinds of gate are not forced open in reset. The reference word gates of
the correlator lanes stay closed, so that a core reset keeps the references
(Correlator). Every SRAM macro has a bank gate of its own, enabled by the
bank's ce, because the macro draws its clock-pin energy on every edge
whether it is selected or not. Nothing behind a bank gate is reset. The
flow builds the register tree without the bank gates and then feeds each
gate from the net that feeds the register leaf nearest its macro, so that
the bank is clocked at the depth of its own registers.

Resets
------

Each functional domain has an active-low reset pin. Each domain takes its own
pin, and every other pin that it reads, through a two-stage synchronizer of
its own without a clear, so all its flops see each reset fall and rise at one
edge of its clock. The core domain reads cap_rst_n for the capture abort and
cfg_rst_n for the link reset, the cap domain reads core_rst_n for the capture
FIFO, and the cfg domain reads no other pin.

The cfg domain also takes its own pin through a second synchronizer, which has
an asynchronous clear. Only the AXI slave's ready and response flops read it,
so the slave goes quiet from the first cfg_clk edge of its reset, and they
leave reset only once the synchronous copy has too, so that no handshake is
taken while the registers behind it are still held. No flop that sends a
command or carries its payload reads the asynchronous copy. Flops that sample
one net falling at an arbitrary time can each take the fall at a different
edge, and a command could then leave with a cleared payload or as a command
of another kind. Every flop other than the second synchronizer's is reset
synchronously or not at all. In test mode the synchronizers pass their pin
through.

Each reset pin must be held low for at least 64 ns. That covers the
synchronizer, the clock gate latency and the pipeline flush of every domain,
including the slowest, cap_clk (31 cycles).

Floorplan
---------

The outline is an L: a 1.5:1 bounding box, long side east-west, less a
northeast notch of 40% of its width and height, which holds the DFE. It is
drawn as a polygon die area by ``flow/floorplan.tcl``, which derives it from
the synthesized netlist: cell area, the growth of every flop into a scan flop
(0.0729 um2 each), taps (0.3%) and macros, over 53% utilization. The height is
a multiple of 2.7 um so the notch edges fall on rows.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells at synthesis (LANES = 16)
     - 87,811 cells, 11,836 um2
   * - Macros
     - 8 x 16.72 x 84.00 um and 2 x 16.72 x 42.00 um, 12,640 um2
   * - Bounding box
     - 299.70 x 199.80 um
   * - Notch
     - 119.88 x 79.92 um
   * - Area of the L
     - 50,299 um2
   * - Utilization of the L at the floorplan
     - 51.7%

The first floorplan of the plan (288 x 192 um) assumed 420 cells a lane. The
first synthesis gave about 1,335, so LANES was set to 16, the accepted value
nearest the planned size, and the box grew to the figures above.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents (macros placed, logic intended)
   * - North edge, west end of the west arm
     - banks 0 to 3 in two facing pairs (R180 and MX), clk and control at the
       south end of each 12.96 um channel, north arm register at their foot
   * - South edge, east end of the south arm
     - banks 4 to 7 in two facing pairs (MY and R0), clk and control at the
       north end of each channel, east arm register at their west end
   * - South edge, corner block
     - the two PCS banks (R0 and MY), with the energy units and the result
       stream by the south pins
   * - Notch inner corner
     - capture front and FIFO, beside the DFE pins
   * - North strip and the corner's west part
     - channel 0 lanes
   * - Corner block centre
     - channel input registers, aligners, mixers and decimators of both
       channels, snapshot-store control
   * - Corner block, south and east part
     - channel 1 lanes, registers and scheduler by their pins

The macros and pins are placed by script. The logic is not fenced: fences
beside the macros made the global placer diverge (GPL-0305), so the logic
finds the regions above through its connections to the banks and pins. With
a placement density target of 0.50, no region of the floorplan check exceeds
70% (49% worst). Every macro has a 5 um halo and sits flush with the
north or south edge. Pins stand on the edges that the integration notes give.

RTL freeze
----------

The RTL is frozen at commit eb22503. Later RTL changes need a reason from a
report, a review finding or a failing test, and are listed here. Release 1.0
carries the RTL of that commit. The one change since is THRESHOLD1, a peak
threshold of its own for channel 1, asked for because the two SIMs' carriers
have different noise floors. It is made after layout freeze as an ECO
(eco/threshold1.patch, section Release 1.1 below), so the RTL in rtl/ stays
that of release 1.0.

The final outline follows from the floorplan of that RTL. The netlist needs
12,081 um2 of standard cells, 1,262 um2 more once every flop is a scan flop,
40 um2 of taps and 12,640 um2 of macros, 26,023 um2 in all. At 53% this asks
for an L of 49,100 um2. With a 1.5:1 box less a 40% notch the L is 0.84 of
the box, so the height is 197.4 um, rounded up to 199.80 um (74 rows).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die (bounding box)
     - 299.70 x 199.80 um, 59,880 um2
   * - Notch (northeast)
     - 119.88 x 79.92 um
   * - Die area (the L)
     - 50,299 um2
   * - Utilization of the L at the floorplan
     - 51.7%

Verification
------------

The reference model (``model/barite_model.py``) implements the arithmetic of
this plan bit for bit. ``model/gen_cases.py`` turns it into the vectors in
``tests/cases/srch``: a 32,768-sample DFE stimulus, the expected snapshot,
both channels' references, and two pass sets (six back-to-back workload
passes, and ten passes that cover every window offset) with their expected
records. ``make check-vectors`` regenerates them and fails on any difference.

The top-level testbench (``tb/barite_srch_tb.sv``) is written from the
interface specification and checks the block at its ports only. Its runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - ``test=workload``
     - capture, snapshot read back, references, the workload passes back to
       back and the offset passes; prints the pass interval and the replay
       latency; the window for power
   * - ``test=registers``
     - every register and address, byte lanes, W1C, DECERR, random ready
       patterns on axi_bready and axi_rready
   * - ``test=reset_core``, ``test=reset_cap``, ``test=reset_cfg``
     - each reset alone in mid-traffic at 64 ns, with an access in the first
       cycle after it ends
   * - ``test=reset_all``, ``test=reset_sweep``
     - all resets together from random traffic, and each reset swept over the
       cycles of a FIFO word transfer and of a command round trip
   * - ``test=refused``
     - every refusal and ERROR bit, capture aborted by lost words
   * - ``test=crossing``
     - one push gives one pass and one completion one interrupt at both
       cfg/core phases, one capture-done interrupt at each alignment, a
       capture started in the first cycle after a core reset, resets after
       odd and even event counts, result backpressure with a scan stalled and
       a pass queued
   * - ``test=limits``
     - energy sums just above and below 2^24, overwrite and accumulate with
       saturation; resets of either side with FIFO words in flight
   * - ``test=reset_refs``
     - references written, core reset, constant capture, only the last word
       of each channel written again, every energy of one pass
   * - ``test=scan_modes``
     - shift pulses and recovery, then capture visits with no burst, one
       pulse and two pulses, seen at the ports as CYCLE advancing by 0, 1 and
       2 and as a held DFE sample taken once or marked as a gap

To keep all runs within 40 s of simulation, the DFE samples of a full capture
are driven on a cap_clk four times faster than nominal, and the captures of
``test=limits`` and one capture of ``test=crossing`` run cap_clk at 64 ps,
the FIFO's full rate. The arithmetic and the handshakes are cycle-based, so
this changes nothing but the run time. The plusarg ``+nominal_captures`` runs
the other captures at the nominal period.

The mutant run (sign-off command, ``--only bench,mutants``) catches 30 of 30
drawn mutants and 20 of 20 in control logic. ``test=reset_refs`` checks the
references kept through a core reset at the ports. It loads every reference
word, resets the core, captures a constant DFE sample, rewrites only the
last word of each channel (which sets references valid again) and checks the
energy of every record of one pass. Word gates held open during the reset
fail it, because each open gate loads the write data register over its
word.

Own scripts cover what the sign-off command does not: ``make pulse-count``
counts root pulses of both clock controllers and the cfg mux in every mode
(none shorter than half a period, exactly one or two in capture), and
``make reset-x`` runs the whole block in Icarus with four-state values and
fails when a control output is unknown after reset.

``make scan-shift`` traces the 16 chains of a netlist pin by pin and then
shifts random data through all of them at once in Icarus, comparing every
bit at scan_out with what the traced length and inversions of its chain
predict. Each scan input takes its own pseudo-random stream, started from
the seed and the chain's index, so a chain that loads its neighbour's data
or a short between two chains shows at scan_out. The seed (``SCAN_SEED``,
1 by default) is printed with the verdict. The run shifts for the longest
traced chain plus 64 cycles (``SCAN_MARGIN``, refused below 32), so every
flop of every chain carries at least 64 checked bits. On the release-1.0
final netlist it compiled in 14 s and shifted 1,247 cycles in 285 s on one
thread, where the four simulations of one part each that it replaces took
156 s side by side on four threads.

``make -j 2 scan-shift-fail`` runs the check on two bad copies of the
netlist, which must both fail. In the first, a moved scan input forks
chain 3 and a scan enable of chain 9 is tied low. In the second, the first
flop of chain 4 loads the OR of its own scan input and that of chain 5.
The trace finds every chain of that copy whole, and chain 4 shifts
correctly while chain 5's input stays low, so only the shift of all chains
at once can fail it.

Closure status and release 1.0
------------------------------

This commit is release 1.0 of ``barite_srch``. Its figures come from run
``release-1.0`` (runs/release-1.0.rst): one ``make signoff`` on a clean
clone of commit 51ecf6f with an empty build folder, and the record and
release sign-off runs on its final database. The design, the flow and the
checks are those of 51ecf6f.

Signed off: the record run gave SIGNOFF PASS in func, shift and capture at
SS, TT and FF, with 5% on-chip variation and the specification's
uncertainty: setup +8.9 ps, hold +5.3 ps, clock slew 46.8 ps at TT, data
slew 298.9 ps, the equivalence check passed (17,318 of 17,324 registers'
next states proved, no difference in 64 random runs), DRC, LVS and routing
clean. The release run (``--release``) gave SIGNOFF PASS with 29 checks
passed, ``record`` among them. Every own check passed in the same
invocation: clock report (insertion 423.2 / 420.2 / 349.3 ps against
420 / 420 / 350 ps, skew at most 65.0 ps), SLVT share (0%), scan_en against
the burst wait, scan shift through all 16 chains, pulse count on the RTL and
the final netlist, the four-state reset simulation and the floorplan check.

Open: the cell count (87,894 at synthesis against about 50,000 planned);
the routed ECO's first try, which stops on a held pin without access point
(DRT-1231) and is repeated with that net routed again; the verdict line of
the one invocation, which was a SIGNOFF ERROR from asking for the record
and the release in one sign-off run, so that the record run followed on its
build; and the weaknesses that the README lists.

Release 1.1
-----------

Release 1.1 adds THRESHOLD1 (0x058) as a functional ECO on the final
database of release 1.0. The RTL, bench, model and specification changes
are eco/threshold1.patch. The patched interface specification is
build/eco1/source/doc/interface.rst once ``make eco1-source`` has run. Make
applies the patch to a copy of the project (build/eco1/source), synthesizes
the copy with release 1.0's settings, and edits the routed database of
release 1.0 as follows.

- The two synthesized netlists are flattened with the database's names, and
  every register input, clock gate, macro input and output port is compared
  by the cone of logic in front of it (eco/cone_diff.py). A cone whose
  structure differs but which meets no cell of a changed module and keeps
  its leaves implements unchanged RTL, since synthesis orders its work by
  name and restructures untouched modules. The rest are compared by random
  simulation of 16,384 patterns and then proved by Yosys (``equiv_simple``),
  and only those that differ or are not proved take a new cone.
- A new cone reuses every net whose structure the start netlist has and
  whose driver is still in the database. Synthesis buffers are left out. The
  plan is checked by simulation against the new netlist before any edit.
- A database net that feeds three or more new cells feeds them through a
  new buffer beside its driver (25 such nets, ``u_regs/ar_addr[0]`` with 53
  new loads the largest), so that the database's own loads keep their
  timing and the new loads form a net that repair may split.
- New registers are scan flops on a cfg_clk leaf, with its scan enable, and
  join the scan chain of a register on that leaf ahead of it. A leaf whose
  registers launch a path within 150 ps of setup slack under the flow's
  constraints takes no new sink, since new sinks make a leaf later: this
  keeps them off the leaf of ``u_regs/cmd_code[1]``, which launches release
  1.0's worst setup path. Among the other leaves, the one whose buffer is
  nearest takes the new register, beside the register of that leaf nearest
  to it.
- The new cells are placed at the mean of the cells they connect to and
  legalized with every other cell locked, and with hard placement
  blockages over every clock net's M2 wires and V1 and V2 cuts, so that no
  clock wire has to be routed again. Gates left without loads are removed.
- Repair of slew and capacitance, then of setup with a 20 ps margin, then
  of hold with a 5 ps margin, all with the flow's wire model, reach only
  the nets that the ECO changed and the new cells; a database cell that a
  repair resizes gets its master back (none did). Only the nets whose pins
  changed, and the signal nets whose held M2 wires cross a new cell, are
  routed again, every other wire held (flow/eco_route.tcl, without the
  cuts on tile edges that stopped release 1.0's ECO once).

The ECO has its own sign-off configuration, signoff/barite_srch_eco1.toml,
with the same locked limits, a ``[frozen]`` table whose start is release
1.0's final database, and its own goals on the cells added, removed and
moved and the nets routed again.

Status: run ``eco1`` (runs/eco1.rst) failed ``electrical`` (no repair on
the changed nets) and ``routing`` (one M5 corner spacing); run ``eco1c``
(runs/eco1c.rst), with the wire model, held clock wires and fanout buffers,
failed ``clocks`` (71.0 ps of clock slew on a stretched leaf); run
``eco1d`` (runs/eco1d.rst), with the leaf rule above, passes every check of
the ECO's configuration. Run ``release-1.1`` (runs/release-1.1.rst), one
``make signoff-eco1 RECORD=1`` from a clean checkout and then the release
run, repeats eco1d's figures and releases release 1.1.


The patch, its make targets and the ECO's configuration are those of
commit d0c67fc. Release 2.0 carries THRESHOLD1 in its own RTL, bench, model
and specification, and keeps the cone comparison and the database edit in
eco/ for a later ECO.

Release 2.0
-----------

Release 2.0 lowers the block's power at the workload at release 1.1's
function, outline, pins and floorplan. It is a new implementation on
release 1.0's floorplan, not an ECO. Its budget is the specification's
workload power of at most 83.0 mW at TT (sign-off ``power_mw``, 89.0 mW in
release 1.1), a cell area of at most 14,298 um2 (``cell_area_um2``, release
1.1's), and standard-cell leakage at TT at least 40% below release 1.1's
117.8 uW (``make leakage``). Every other target of release 1.1 stands.

The power record of release 1.1 (runs/power_release-1.1.rst) decided the
changes, in the order of the power that each cause drew at TT.

.. list-table::
   :header-rows: 1

   * - Cause in release 1.1
     - Power
     - Change
   * - SRAM clock pins, charged by the macros' Liberty on every edge
     - 26.9 mW (typical views, an estimate)
     - a bank gate on each macro's ce (Clocks and modes)
   * - reference rings, 8,192 registers loaded on every sample
     - 9.3 mW with their multiplexers, gates and trees
     - a standing reference read through chip registers (Correlator)
   * - enable registers held through feedback multiplexers
     - 3.9 mW at their clock pins
     - 61 clock gates over 3,795 registers (runs/enable_gating.rst)
   * - standard-cell leakage, LVT only
     - 0.12 mW at TT, 1.16 mW at SS
     - RVT wherever setup at SS allows after routing

The threshold-voltage stage (``make vt``, flow/vt_swap.tcl) runs on the
ECO's routed database. It first mends setup misses at SS: each
combinational cell on a path below 5 ps of setup slack at SS takes its
SLVT twin, with hold cells, registers, clock gates and the clock network
left as they are, and a swap that takes the cell's hold slack below the
margin is undone (run r27c; the specification allows up to 32% SLVT).
Then an LVT cell off the clock network takes its RVT twin,
which has the same footprint and pins, so no wire moves. Setup is judged in
every mode at SS with the specification's uncertainty and 5% on-chip
variation, and a swap stands only while setup keeps its margin and hold at
FF does not fall below its margin or its value before the swap. Clock
buffers, clock gates and the clock controllers' cells stay LVT in this
stage, because the tree's insertion and skew have targets. Registers may change, judged on the
paths they launch and capture. The final report and GDS are then written
again.

A last stage of master swaps (``make mend``, flow/mend.tcl) follows on the
routed database, again with the same footprints and pins. A driver whose
net has a data pin over 315 ps at SS takes its next faster flavour. Where a
clock's mean insertion at SS is over the clock report's band less 5 ps, the
cells that all of its registers share, from the port to the first branch of
the tree, take SLVT one at a time; they move every register of the clock
alike, so skew and the port budgets stay, and only the paths to and from
the other clocks move. The combinational cells of the paths that this
takes below the setup margin take SLVT as in the threshold-voltage stage.
Every scene is then timed afresh against the margins, the final report and
GDS are written again, and this stage's database is the final one.

Cell area
^^^^^^^^^

The new clock gates moved area into the clock tree and the hold repair, so
that r20b's routed database held 14,714 um2 of standard cells against the
limit of 14,298 um2 (runs/r20b.rst). Two changes to the tree stage take it
back, neither of which touches the RTL, the constraints or a margin:

- The tree builder has only the large buffers of the main tree's list
  (BUFx8, BUFx12f, BUFx16f), and behind a gate that serves a few dozen
  registers in one cluster it still builds a root and four leaves of
  BUFx16f. ``flow/gated_trees.tcl`` gives each such tree the smallest buffer
  whose sinks' clock arrival at SS stays within 4 ps of the tree as built
  (296 trees, 462 to 176 um2 on r20b's placement).
- Hold repair after the tree and in the ECO may use the library's delay
  cells (HB1xp67 to HB4xp67), which the platform's dont-use list bars with
  every ``*xp*`` cell. HB4xp67 gives about 1.9 times BUFx2's delay per um2
  at FF, and hold repair picks the buffer with the most delay per area
  (8,233 hold buffers in 601 um2 on r20b's placement, 2,547 in 370 um2).

Together they gave 14,033 um2 after the tree on r20b's placement against
14,550 um2 (run r20c, runs/r20c.rst), with setup +16.8 ps and hold +10.0 ps
after the tree's repair under the flow's estimates, and 14,166 um2 on the
routed database by sign-off (``cell_area_um2``, limit 14,298).

Power budget and where it goes
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The budget is the specification's 83.0 mW at the workload (func, TT,
``test=workload``), of which the SRAM macros take what their Liberty and
the specification's macro power give and the standard cells the rest.
The record run of release 2.0 (run ``release-2.0``, runs/release-2.0.rst)
measured, by the power report's groups:

.. list-table::
   :header-rows: 1

   * - Group (sign-off ``power``, TT)
     - Release 1.1
     - Release 2.0
   * - Clock network
     - 10.0 mW
     - 5.10 mW
   * - Sequential
     - 13.2 mW
     - 5.25 mW
   * - Combinational
     - 9.4 mW
     - 8.87 mW
   * - Macros (estimate, typical views)
     - 56.3 mW
     - 31.09 mW
   * - Total (``power_mw``)
     - 89.0 mW
     - 50.32 mW
   * - of which leakage
     - 1.4 mW
     - 1.32 mW

The standard cells fell from 32.6 to 19.22 mW and the macros from 56.3 to
31.09 mW, the latter through the bank gates, an estimate on the macros'
typical views. Standard-cell leakage at TT fell from 117.8 to 23.75 uW
by the project's leakage script (``make leakage``; SS 281.96 uW, FF
14.98 uW), since 88,597 of the 94,013 cells are RVT; the macros' 1,289
uW of leakage is their typical view's figure at every corner.
