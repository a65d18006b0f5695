Clock gates for registers with enables
======================================

Cause
-----

The synthesized netlist of release 1.1 held 3,760 registers of type
``$_DFFE_PP_`` and another 513 with an enable behind a synchronous reset or
clear. Every one of them was clocked on each cycle and held its value through
a multiplexer on its own output. Most of them belong to a few wide groups
that load only on an event: a FIFO write, a pass start, an AXI access or a
read of the snapshot banks.

The groups were listed from three sign-off results of release 1.1: the
synthesized netlist (1_2_yosys.v), the per-instance power at TT with the
workload's activity (instances.tsv) and the per-pin activity of the workload
(activity.tcl). A script walked back from each enable register's D pin to
the cells that depend on its own output (the feedback multiplexer), found the
net that holds the register when fixed to one value, and took that net's
static probability from the activity as the enable's open share. Where that
net covers only part of the enable (a decode of a pointer or of a lane
number), the share was taken from the register that forms the enable
(``rmw_valid[2]``, ``owner[2][c]``, ``pass_start``) or from the toggle rate
of the group's own counter bit. The present power of a group is the total of
its registers and feedback cells in instances.tsv. The estimated saving is
that power times the closed share, plus the multiplexers, less about 1 uW per
gate for the gate and its own clock branch (the figure of the existing
``u_dump_gate`` of u_corr0 at a low share is 0.54 uW). Clock buffers that feed
the gated registers today are not counted, so the estimate is low.

Note that the workload window (passes_start_ns to workload_end_ns) holds no
capture, so every capture-side group shows a share of 0. In a capture each
FIFO entry is written once in eight words and each snapshot arm once in two.

Fix
---

A gate is placed where the group has 8 or more registers on one enable and
the enable is open in well under half of the cycles. Each gate is an
instance of srch_clock_gate with ``.test_en(scan_en)``, and the registers
behind it lose their enable term. The top now connects ``scan_en`` to every
unit that received a gate, in the same way as u_front and u_corr0/1, so
scan shift keeps every gated clock running. Every gate takes the unit's own
synchronized reset as ``rst_n``, so the gated clock runs during reset and
registers with a synchronous reset (``pass_ctrl``, the cfg register file,
``stamp``, ``latency``) still see it. The FIFO entries and the two snapshot
arm arrays became packed arrays, because Yosys turns an unpacked array that
is written on several gated clocks into a memory. The FIFO entries keep the
name ``entry``, so the qualified crossing from ``u_fifo.entry`` to u_snap
still names them, and no synchronizer stage or Gray pointer is gated.

.. list-table:: Gated groups (share and power from the release 1.1 workload)
   :header-rows: 1

   * - Unit
     - Registers
     - Width
     - Gates
     - Enable
     - Open share
     - Present (uW)
     - Saving (uW)
   * - u_fifo
     - ``entry[0]`` to ``entry[7]``
     - 8 x 129
     - 8
     - push to that entry
     - 0
     - 642 + 2
     - 636
   * - u_snap
     - ``write_data[0..1]``
     - 2 x 128
     - 2
     - capture write to that arm
     - 0
     - 323 + 1
     - 321
   * - u_snap
     - ``arm_data[0..1]``
     - 2 x 128
     - 2
     - read of a bank of that arm
     - about 0.25
     - 364 + 61
     - 332
   * - u_snap
     - ``rd_data[0..1]``
     - 2 x 128
     - 2
     - ``owner[2][c]``
     - 0.245
     - 354 + 49
     - 314
   * - u_snap
     - ``dbg_data``
     - 32
     - 1
     - ``owner[2][2]``
     - 0
     - 40
     - 40
   * - u_snap
     - ``capture_word``
     - 11
     - 1
     - capture start or write
     - 0
     - 14
     - 13
   * - u_replay0/1
     - ``tail_kept``, ``tail_last``, ``tail_offset``
     - 2 x 131
     - 2
     - ``closing``
     - 0.0005
     - 307 + 60
     - 365
   * - u_replay0/1
     - ``kept``
     - 2 x 112
     - 2
     - ``opening``
     - 0.020
     - 262 + 77
     - 332
   * - u_replay0/1
     - ``pass_freq``, ``pass_offset``
     - 2 x 35
     - 2
     - ``pass_start``
     - 0.0001
     - 85 + 24
     - 107
   * - u_replay0/1
     - ``phase_step``
     - 2 x 31
     - 2
     - load or clear of the step
     - 0.02
     - 75 + 38
     - 110
   * - u_replay0/1
     - ``rd_addr``, ``word_count``
     - 2 x 22
     - 2
     - ``pass_start`` or ``grant``
     - 0.245
     - 56 + 23
     - 63
   * - u_replay0/1
     - ``last_sample``, ``offset``, ``word_first``, ``word_last``
     - 2 x 21
     - 2
     - ``slot == 3``
     - 0.25
     - 58 + 14
     - 56
   * - u_replay0/1
     - ``dec_i``, ``dec_q``
     - 2 x 18
     - 2
     - every fourth mixed sample
     - 0.245
     - 51 + 17
     - 54
   * - u_pcs0/1
     - ``word``
     - 2 x 64
     - 2
     - ``bank_read_done``
     - 0.032
     - 158 + 4
     - 155
   * - u_pcs0/1
     - ``pass_base``, ``pass_shift``, ``pass_overwrite``, ``pass_scan``, ``pass_tag``, ``pass_stamp``
     - 2 x 48
     - 2
     - first item of a pass
     - below 0.002
     - 120 + 2
     - 120
   * - u_pcs0/1
     - ``item_lane``, ``item_bin``, ``item_i``, ``item_q``
     - 2 x 46
     - 2
     - ``drain_valid``
     - 0.031
     - 110 + 3
     - 107
   * - u_pcs0/1
     - ``rec_energy``, ``rec_bin``, ``rec_hyp``
     - 2 x 26
     - 2
     - ``scan_emit``
     - at most 0.005
     - 66
     - 63
   * - u_pcs0/1
     - ``scan_threshold``
     - 2 x 16
     - 2
     - ``scan_start``
     - 0.0001
     - 41 + 1
     - 40
   * - u_pcs0/1
     - ``scan_address``, ``scan_left``
     - 2 x 16
     - 2
     - scan start or step
     - at most 0.005
     - 41 + 1
     - 39
   * - u_pcs0/1
     - ``read_address``, ``read_field``, ``read_last``
     - 2 x 11
     - 2
     - ``rmw_valid[2]``
     - 0.031
     - 27
     - 25
   * - u_pcs0/1
     - ``write_address``, ``write_field``, ``write_last``
     - 2 x 8
     - 2
     - ``rmw_valid[4]``
     - 0.031
     - 20
     - 17
   * - u_sched
     - ``queue_entry0``, ``queue_entry1``
     - 2 x 115
     - 2
     - push into that entry
     - 0.0001
     - 283
     - 281
   * - u_sched
     - ``pass_win_start``, ``pass_nco_freq``, ``pass_hyp_base``, ``pass_shift``, ``pass_overwrite``, ``pass_scan``, ``pass_tag``
     - 113
     - 1
     - ``start_go``
     - 0.0002
     - 137
     - 135
   * - u_sched
     - ``latency`` (grant and window halves per channel)
     - 4 x 16
     - 4
     - ``lat_grant[c]``, ``lat_window[c]``
     - 0.0001
     - 78
     - 74
   * - u_sched
     - ``ref_data``, ``ref_lane``, ``ref_word``
     - 41
     - 1
     - ``ref_take``
     - 0.0001
     - 52
     - 51
   * - u_sched
     - ``ack_data``
     - 32
     - 1
     - ``dbg_ack``
     - 0
     - 40
     - 39
   * - u_sched
     - ``stamp``
     - 32
     - 1
     - ``pass_start``
     - 0.0002
     - 40
     - 39
   * - u_sched
     - ``dbg_index``
     - 13
     - 1
     - ``snap_take``
     - 0.0001
     - 16
     - 15
   * - u_regs
     - ``irq_enable``, ``pass_start0/1``, ``pass_freq0/1``, ``threshold_value``, ``threshold1_value``
     - 128
     - 1
     - ``write_reg``
     - 0.0012
     - 80
     - 78
   * - u_regs
     - ``cmd_word``, ``write_cmd_code``
     - 33
     - 1
     - ``write_queue``
     - below 0.0012
     - 21
     - 20
   * - u_regs
     - ``pass_ctrl``
     - 24
     - 1
     - accepted PASS command
     - below 0.0012
     - 15
     - 14
   * - u_regs
     - ``axi_rdata``
     - 32
     - 1
     - ``read_respond``
     - 0.198
     - 22 + 1
     - 17

The 61 gates cover 3,795 registers. The estimated saving is about 4.1 mW of
the workload's power at TT, most of it in u_fifo, u_snap and u_replay0/1.
The cfg register file is written from AXI and read by the core. Its only
crossing rows are those of capture mode, where the cfg domain takes its one
pulse after the core burst. A gate that stays closed in that pulse leaves the
registers as they were after shift, so the rows still hold.

.. list-table:: Groups not gated
   :header-rows: 1

   * - Unit
     - Registers
     - Width
     - Open share
     - Reason
   * - u_replay0/1
     - ``stage_window``, ``straddle``
     - 2 x 33
     - 0.98
     - nearly always enabled during a pass
   * - u_replay0/1
     - ``accumulate_i``, ``accumulate_q``, ``group_position``
     - 2 x 22
     - 0.98
     - nearly always enabled during a pass
   * - u_result
     - ``res_data``
     - 64
     - 1.0
     - loads whenever ``res_ready`` is high, which it is through the workload
   * - u_sched
     - ``interval_count``
     - 13
     - 0.98
     - counts on almost every cycle
   * - u_sched
     - ``done_tag``, ``newer_tag``
     - 8 each
     - up to 0.99
     - narrow and often enabled
   * - u_snap
     - ``bank[b].row``, ``bank[b].we``
     - 8 x 9
     - 0.12 to 0.5
     - narrow, and each bank has its own enable
   * - u_regs
     - ``snap_index``, ``ref_index``, ``snap_word``
     - 13, 10, 13
     - below 0.5
     - narrow, each on its own enable, and about 8 uW each
   * - u_fifo
     - ``wr_bin``, ``wr_gray``, ``rd_bin``, ``rd_gray``
     - 3 to 4
     - not derived
     - narrow, and the Gray pointers feed the synchronizers
   * - u_front
     - ``result_i`` and the control counters
     - 8 or less
     - not derived
     - narrow, 5 uW at most
   * - u_pcs0/1, u_replay0/1
     - ``scan_hits``, ``tap``, ``tail_index``
     - 4 or less
     - not derived
     - narrow
   * - u_corr0/1, u_core_occ, u_cap_occ
     - ``position``, ``drain_lane``, ``drain_bin``, ``count``
     - 11 or less
     - up to 0.25
     - outside these units, narrow

Results
-------

The counts come from a generic Yosys synthesis of the RTL before and after
the change (``read_slang`` of rtl/*.sv with the cells and memories as
black boxes, ``synth -flatten -run begin:abc``, ``stat``). In this synthesis
every register with an enable is a ``$_DFFE`` or ``$_SDFFE`` cell, which the
ASAP7 mapping turns into a plain register and a feedback multiplexer, so the
first row is also the count of feedback multiplexers. The generic run finds
3,769 ``$_DFFE_PP_`` before the change against the 3,760 of the release
netlist. The difference was not traced. The 128 registers of the cfg
register file keep their address decode as an enable behind their gate, as
do the 3 bits of ``offset`` in each replay unit.

.. list-table::
   :header-rows: 1

   * - Generic synthesis
     - Before
     - After
   * - Registers with an enable (feedback multiplexers)
     - 4,315
     - 643
   * - Registers without an enable
     - 13,038
     - 16,710
   * - All registers
     - 17,353
     - 17,353
   * - Clock gates (ICGx5 instances)
     - 263
     - 324

The 61 new ICGx5 instances are 8 in u_fifo, 8 in u_snap, 7 in each of
u_replay0/1, 8 in each of u_pcs0/1, 11 in u_sched and 4 in u_regs. In the
flattened netlist of the same run the SE pin of every one of the 324 ICGx5
instances is the top's ``scan_en`` bit, with no logic between. That was
checked by a short script on the Yosys JSON, which was seen to fail when one
gate's SE was tied low.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make bench BENCH_JOBS=4``
     - 12 of 12 runs BENCH PASS
   * - sign-off design, bench and coverage
     - PASS (14 of 14, 18 of 18, 3 of 3 items)
   * - sign-off mutants
     - PASS, all 30 of 30 caught, control 20 of 20 caught (1 set aside), no survivor
   * - ``make pulse-count``
     - 8 passed, 0 failed
   * - ``make reset-x``
     - RESET_X PASS

The saving was estimated from release 1.1's power and was not measured,
because no layout or power run was made with the gates. Scan shift was not
simulated on a netlist. Verilator reports MULTIDRIVEN warnings for
``u_fifo.entry``, ``u_snap`` ``rd_data`` and ``u_sched`` ``latency``, whose
parts are written on separate gated clocks. The bench passes with them. The
open shares of the capture-side groups are 0 only because the workload window
holds no capture.
