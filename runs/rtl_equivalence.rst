RTL equivalence of the synthesized netlist
==========================================

The sign-off rtl check proves the netlist against the RTL register by
register. In the rebuild1 run (commit 71f658e) it left 366 of 17,308
registers unproved::

   registers  fail  366 of 17308 registers' next states differ from the RTL
   12 registers of the RTL have no partner: u_snap.owner[1][1], ...
   6 registers of the final netlist have no partner: u_replay0._15035_, ...

Cause
-----

The front end turns every unpacked array into a memory. The memory passes
of ``synth`` then reshape those memories before they are mapped to
flip-flops, while the check reads the RTL without them. Two passes did the
damage, as the log of a coarse synthesis of rebuild1's canonical RTLIL
shows.

``opt_mem_widen`` merged the words of each array into one wide word, so
``u_snap.owner[0..2][0..2]`` came out as ``owner[0][0..8]``, and
``arm_data``, ``write_data`` and the replay arrays (``high_*``,
``low_*``, ``mixed_*``, ``mix_cos``, ``mix_sin``, ``phase_high``) the
same way. ``memory_dff`` merged the address register into the read port of
``window_line[tap]`` ("merged address FF to cell"), which added three
unnamed registers per replay channel ahead of ``mix_window``.

The other groups followed from these. ``rd_data``, ``dbg_data`` and
``dbg_ack`` are loaded under ``owner[2]``, and ``mix_window`` reads the
unnamed address copies. The undecided ``mixed_i`` and ``high_*`` bits were
paired with the wrong word. The FIFO Gray bits, the correlators'
``bcast_sum``/``bcast_diff`` sign bits, ``u_front.product`` and the lane's
``low_i`` were not traced one by one. They are proved after the fix below,
so they depended on the misnamed registers.

Fix
---

``flow/synth_memories.tcl`` runs as ``SYNTH_CANONICALIZE_TCL`` and maps
every memory word by word (``memory_collect``, ``memory_map``) before
synthesis starts. Each array register keeps its RTL name and index, and no
read register moves. The RTL is unchanged.

Result
------

Synthesis was run alone with two threads, and the check was run with
``--only rtl -j 2``. The check reads the final netlist from ``files.odb``,
so the synthesis database ``1_synth.odb`` stood in for ``6_final.odb``.
The layout was not rebuilt.

.. list-table::
   :header-rows: 1

   * - Figure
     - rebuild1
     - with the hook
   * - registers proved
     - 16,942 of 17,308
     - 17,318 of 17,324
   * - undecided lines in points.txt
     - 46
     - 6
   * - unmatched or differing lines in points.txt
     - 366
     - 0
   * - synthesized cells
     - 87,811
     - 87,904
   * - synthesized area (um2)
     - 24,476.5
     - 24,457.7
   * - check run time
     - 2,870 s (whole run)
     - 202 s

::

   registers  pass  17318 of 17324 registers' next states proved equal to the RTL
   random     pass  0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 6 of 53299 compare points rest on 20000 random cycles
         (u_pcs0.scan_left[6], u_pcs0.scan_left[7], u_pcs1.scan_left[6] and 3 more)

The six undecided registers (``scan_left[7:6]`` in both result stores,
``u_sched.ref_lane[5:4]``) rest on the random runs, which the check
accepts. Timing after synthesis was not compared, and the routed layout
has not been rebuilt with the new netlist. The check then failed only
because the pending row ``barite_srch:rtl`` no longer covers a failure.
