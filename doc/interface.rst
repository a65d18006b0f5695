Barite-SRCH interface
=====================

This document specifies what is seen at the ports and registers of
``barite_srch``, fully enough to verify the block from its ports. The
function behind them is specified in the Barite-SRCH plan.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``LANES``
     - 16 (16 to 48 accepted)
     - correlator lanes per channel, hypotheses per channel per pass

Ports
-----

Every output comes from a register. Every input is registered at the boundary
except res_ready, axi_bready and axi_rready, which go straight to the load
enables of their output registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - core_clk
     - in
     - 1
     -
     - core clock, 1 GHz
   * - cap_clk
     - in
     - 1
     -
     - capture clock, 491.52 MHz, asynchronous to core_clk
   * - cfg_clk
     - in
     - 1
     -
     - register clock, 500 MHz, rising edges aligned with every second
       core_clk rising edge
   * - core_rst_n, cap_rst_n, cfg_rst_n
     - in
     - 1
     - async
     - active-low resets of the three domains
   * - dfe_i, dfe_q
     - in
     - 12
     - cap_clk
     - DFE sample, two's complement
   * - dfe_valid
     - in
     - 1
     - cap_clk
     - sample valid, at most once in four cycles
   * - res_data
     - out
     - 64
     - core_clk
     - result record (plan, Result record)
   * - res_valid
     - out
     - 1
     - core_clk
     - record valid
   * - res_ready
     - in
     - 1
     - core_clk
     - record accepted when res_valid and res_ready are high at a rising edge
   * - axi_aw*, axi_w*, axi_b*, axi_ar*, axi_r*
     - 
     - 
     - cfg_clk
     - AXI4-Lite slave: awaddr and araddr 12 bits, wdata and rdata 32 bits,
       wstrb 4 bits, bresp and rresp 2 bits; no prot signals
   * - irq
     - out
     - 1
     - cfg_clk
     - interrupt, active high, level
   * - scan_clk
     - in
     - 1
     -
     - scan clock, 100 MHz, test only
   * - scan_en
     - in
     - 1
     - scan_clk
     - scan shift enable
   * - test_mode
     - in
     - 1
     - static
     - test mode
   * - test_burst_len
     - in
     - 1
     - static
     - capture burst of one (0) or two (1) functional pulses
   * - scan_in, scan_out
     - in, out
     - 16
     - scan_clk
     - scan chains

AXI4-Lite
---------

The slave handles one transaction of each kind at a time. It asserts
axi_awready and axi_wready together, for one cycle, when both axi_awvalid and
axi_wvalid are high and no write response is pending. It asserts axi_arready
for one cycle when axi_arvalid is high and no read response is pending. A
write response or read data is held until axi_bready or axi_rready is high.

Writes follow axi_wstrb byte by byte. Reads return 0 in unused bits.
Responses are OKAY (0), SLVERR (2) for a refused command, and DECERR (3) for
an address with no register. A refused write changes no register. An access
that is not a command (Commands) responds at the first cfg_clk edge after
its handshake.

A read and a write accepted in the same cycle are independent. A read returns
the value after every write accepted before it, and before any write accepted
with it or later. The changes that a command makes to PASS_CTRL, REF_INDEX and
SNAP_INDEX count as a write accepted one cfg_clk cycle before its response. A
read of STATUS, CYCLE, PASS_STAMP or LATENCY0/1 returns the value that the
core side holds in the core_clk cycle that ends with the edge raising
axi_rvalid.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x53524348
     - identification
   * - 0x004
     - CONFIG
     - RO
     - 
     - 7:0 LANES, 11:8 queue depth (2)
   * - 0x008
     - STATUS
     - RO
     - 
     - 0 capturing, 1 snapshot valid (clears when a capture starts), 2
       references valid channel 0, 3 references valid channel 1, 4 pass
       active, 6:5 descriptors queued, 7 core side in reset, 15:8 tag of the
       last completed pass
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0
     - 0 capture done, 1 pass done, 2 capture aborted, 3 command refused
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - 3:0 enables for IRQ_STATUS
   * - 0x014
     - ERROR
     - W1C
     - 0
     - 0 pass push refused, 1 capture refused, 2 reference write refused, 3
       capture aborted by a cap-side reset, 4 capture aborted by lost words, 5
       command while the core side was in reset, 6 snapshot read refused
   * - 0x018
     - COMMAND
     - WO
     - 
     - 0 start capture
   * - 0x020
     - PASS_START0
     - RW
     - 0
     - 13:0 channel 0 window start
   * - 0x024
     - PASS_FREQ0
     - RW
     - 0
     - 31:0 channel 0 NCO frequency word
   * - 0x028
     - PASS_START1
     - RW
     - 0
     - 13:0 channel 1 window start
   * - 0x02C
     - PASS_FREQ1
     - RW
     - 0
     - 31:0 channel 1 NCO frequency word
   * - 0x030
     - PASS_CTRL
     - RW, push
     - 0
     - 1:0 channel enables, 2 overwrite, 3 scan, 8:4 shift, 15:10 hypothesis
       base, 23:16 tag
   * - 0x034
     - THRESHOLD
     - RW
     - 0
     - 15:0 channel 0 peak threshold; a write sets both channels' thresholds
   * - 0x038
     - REF_INDEX
     - RW
     - 0
     - 2:0 word, 8:3 lane, 9 channel
   * - 0x03C
     - REF_DATA
     - WO
     - 
     - 31:0 reference word
   * - 0x040
     - SNAP_INDEX
     - RW
     - 0
     - 1:0 part, 12:2 snapshot word
   * - 0x044
     - SNAP_DATA
     - RO
     - 
     - bits 32 part + 31 .. 32 part of the snapshot word
   * - 0x048
     - CYCLE
     - RO
     - 0
     - core cycle count, free running from the core reset
   * - 0x04C
     - PASS_STAMP
     - RO
     - 0
     - CYCLE in the cycle that ends with the first grant of the last
       started pass
   * - 0x050
     - LATENCY0
     - RO
     - 0
     - channel 0, last pass that enabled it: 15:0 CYCLE[15:0] in the cycle
       that ends with the grant of the last word that window 0 needs, 31:16
       CYCLE[15:0] in the cycle that ends with window 0 registered. Each half
       is written at its own event.
   * - 0x054
     - LATENCY1
     - RO
     - 0
     - the same for channel 1
   * - 0x058
     - THRESHOLD1
     - RW
     - 0
     - 15:0 channel 1 peak threshold; a write sets channel 1's alone

A write of THRESHOLD puts each strobed byte of bits 15:0 into both THRESHOLD
and THRESHOLD1, and each register keeps its own unstrobed bytes. With
THRESHOLD at 0x1234 and THRESHOLD1 at 0xBE34, a write of 0x55AA with wstrb
0001 leaves 0x12AA and 0xBEAA. Firmware that writes only THRESHOLD therefore
gives both channels one threshold. To give the channels different
thresholds, write THRESHOLD first and THRESHOLD1 after it.

The peak scan of each channel compares every energy with that channel's
threshold, taken when its scan starts (plan, Peak scan). A threshold written
while a pass is queued, or running but not yet scanning, applies to that
pass's scan, and one written during a scan applies from the next scan on.
Channel 1 can start its scan a few core cycles after channel 0, so a write that
lands between the two starts applies to channel 1 in that pass and to
channel 0 from the next. A scan of channel 1 that starts between a THRESHOLD
write and the THRESHOLD1 write after it uses the THRESHOLD value. To avoid
both, change thresholds while no pass with a scan is queued or running
(STATUS bit 4 clear and bits 6:5 zero).

Commands
~~~~~~~~

Writes to COMMAND, PASS_CTRL and REF_DATA, and reads of SNAP_DATA, are
commands to the core side. The response comes when the core side has decided,
4 cfg_clk cycles after the handshake for a write and 6 to 8 for a SNAP_DATA
read, which waits for its phase-3 slot. A command that finds one of the other
kind waiting or in flight is sent after that one's response, and responds 3
cfg_clk cycles after it if a write, or 5 to 7 if a read. A command is refused
with SLVERR, with its ERROR bit and IRQ_STATUS bit 3 set, in the cases below.
Every command is also refused while the core side is in reset (STATUS bit 7,
ERROR bit 5), and then responds at the first cfg_clk edge after its
handshake.

.. list-table::
   :header-rows: 1

   * - Command
     - Effect
     - Refused when
   * - COMMAND bit 0
     - starts a capture of the next 2,048 words
     - a capture is in progress, or a pass is queued or running
   * - PASS_CTRL write
     - stores the fields and pushes a descriptor made of PASS_START0/1,
       PASS_FREQ0/1 and the written PASS_CTRL
     - the queue is full, a capture is in progress, the snapshot is not
       valid, no channel is enabled, an enabled channel has no valid
       references, or base + LANES > 64
   * - REF_DATA write
     - writes 32 chips of the reference word at REF_INDEX (words 0 to 3 hold
       r_I of chips 32k to 32k + 31 in bit order, words 4 to 7 r_Q), then
       advances REF_INDEX: word + 1, after word 7 the next lane, after lane
       LANES - 1 lane 0 of the other channel. Writing word 7 of lane
       LANES - 1 sets the channel's references valid.
     - the channel has a pass queued or running, or the lane is LANES or more
       (REF_INDEX does not advance)
   * - SNAP_DATA read
     - returns the selected part of the snapshot word through the phase-3
       slot, then advances SNAP_INDEX by one part
     - (only the core reset)

A write of COMMAND with bit 0 clear, or without wstrb[0], has no effect and
responds OKAY, also while the core side is in reset.

Further rules where requests meet:

- Address bits 1:0 are ignored. Writes to read-only registers are ignored and
  respond OKAY. Reads of COMMAND and REF_DATA return 0 with OKAY. Offset
  0x01C and every offset above 0x058 respond DECERR.
- Unstrobed bytes of REF_DATA are written as 0. A PASS_CTRL write merges the
  strobed bytes with the stored value and pushes in every case.
- A read command and a write command accepted in the same cycle reach the
  core side in the order write, then read.
- SNAP_DATA takes SNAP_INDEX when the read is accepted and advances it only
  when the read succeeds. A SNAP_INDEX write accepted in the same cycle as the
  read, or after it, wins.
- REF_INDEX wraps from channel 1, lane LANES - 1, word 7 to channel 0, lane
  0, word 0. References valid is set only by an accepted write of word 7 of
  lane LANES - 1.
- A channel is busy for reference writes from the push of a pass that
  enables it until that pass is done on the channel.
- A full queue is judged before a pass start that frees an entry in the same
  cycle, so such a push is refused.
- A command refused because the core side is in reset sets ERROR bit 5 only,
  except a SNAP_DATA read, which sets bits 5 and 6. A command still waiting 2
  core_clk cycles after core_rst_n falls is answered with SLVERR at the next
  cfg_clk edge.
- A pass pushed while no pass is queued or running gets channel 0's first
  grant 1 to 4 core_clk cycles after the edge that raises its write
  response, which is 9 to 12 cycles after its handshake when no SNAP_DATA
  read is ahead of it.
- After a pass with a scan, the next pass starts in the first phase-0 slot
  that begins 5 or more core_clk cycles after every enabled channel's scan has
  read its region and put its last record into the result stream's output
  register, where that record can still wait for res_ready.

Interrupt
~~~~~~~~~

IRQ_STATUS bit 0 sets when a capture ends with the snapshot valid, bit 1 when
a pass is done (plan, Pass scheduling), bit 2 when a capture is aborted, and
bit 3 when a command is refused. Bits 0 and 2 set 2 to 3 core_clk cycles
after the edge at which STATUS bit 0 falls, bit 1 sets 1 to 2 core_clk cycles
after the edge at which STATUS 15:8 takes the pass's tag, and bit 3 sets with
the refusing response. Each completion sets its bit exactly once. irq is high
while any IRQ_STATUS bit is set together with its enable, one cfg_clk cycle
after the bit sets. A status bit that sets in the same cycle as a write of 1
clears it stays set.

Resets
------

Each reset pin must be held low for at least 64 ns. A reset of one domain
alone does the following.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - core_rst_n
     - Clears snapshot valid, references valid, the tag in STATUS 15:8, the
       descriptor queue and any pass or capture in progress. The core side
       sees the reset 2 to 3 core_clk cycles after the pin falls, and
       res_valid falls at that edge. The slot phase and CYCLE restart. The capture FIFO is emptied
       and drops the capture front's words until the reset ends. Commands in
       flight are lost, and commands are refused with ERROR bit 5 while the
       core side is in reset.
   * - cap_rst_n
     - Resets the capture front (its delay line and word packing start from
       zero), and the core side discards the words that the capture FIFO
       still holds. The core side sees the reset 2 to 3 core_clk cycles after
       the pin falls. A capture in progress then, or commanded while the cap
       reset is held, is aborted (ERROR bit 3, IRQ_STATUS bit 2), which leaves
       the snapshot invalid. A capture whose last word was written earlier
       completes, and a valid snapshot is kept.
   * - cfg_rst_n
     - Resets the AXI slave and every register of the cfg domain.
       axi_awready, axi_wready, axi_arready, axi_bvalid and axi_rvalid fall
       at the first cfg_clk edge after the pin falls, and the rest of the cfg
       side sees the reset 2 to 3 cfg_clk cycles after it. STATUS,
       CYCLE, PASS_STAMP and LATENCY0/1 are held on the core side, and only
       the core reset clears them. Events in flight from the core side are
       lost, and passes and captures in progress continue. A command still
       waiting to be sent to the core side then is lost. One already sent is
       carried out exactly as written or lost, and gets no response.

The SRAM contents are not reset. No port accepts a transfer while the logic
behind it is in reset: axi_awready, axi_wready and axi_arready are low during
the cfg reset, res_valid is low from the edge at which the core side sees
the core reset until the core reset ends, and DFE samples are dropped during
the cap reset.
