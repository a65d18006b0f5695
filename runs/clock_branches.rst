SRAM clock branches and crowded leaves
=====================================

Cause
-----

In rebuild1 the sign-off run found clock slew up to 104 ps at TT on 121
register clock pins against the specification's 60 ps, and the clock
report found core_clk skew of 86.5 ps at SS against 80 ps.

.. code-block:: text

   slew/func/TT  fail  104.19 ps (at most 60), u_snap/bank_read[5]$_DFF_P_/CLK; 121 of 17332 pins over

Every pin over the limit but nine sat on one of seven leaves that each drove
one SRAM bank beside 40 registers. The distance was not the cause: the leaf
of u_pcs0's bank keeps its sinks within 11 um and still gave 69 ps. The
bank's clock pin is 25 fF in the memory's Liberty view, the load of about 45
register clock pins, so each of these leaves carried twice the load that the
tree builder had sized it for. The other nine pins were on one gated leaf of
u_corr1/acc_clk with 40 sinks (66 ps).

.. list-table::
   :header-rows: 1

   * - Leaf (rebuild1, routed)
     - Pins over 60 ps
     - Loads
     - Worst at TT (ps)
   * - clknet_leaf_90_core_root_regs (bank 5)
     - 16
     - 40 registers and a bank
     - 104.2
   * - clknet_leaf_89_core_root_regs (bank 4)
     - 35
     - 40 registers and a bank
     - 92.7
   * - clknet_leaf_34_core_root_regs (bank 2)
     - 16
     - 40 registers and a bank
     - 82.8
   * - clknet_leaf_3_u_corr1/acc_clk
     - 9
     - 40 registers
     - 66.3

Fix
---

flow/post_cts_repair.tcl now designs the branch of each bank instead of
hanging the bank on a leaf. Each of the ten SRAM clock pins takes a BUFx8
just outside the macro at the pin (``sram_clkbuf_N``), fed from the net that
drives the leaf buffer nearest the pin. The bank therefore sits at the same
depth of the tree as the registers of that leaf, which are the registers
placed around the bank. After the ports are buffered, every leaf whose worst
sink edge is estimated over 54 ps at the slow corner is split in two along
its longer side, the new buffer being the same cell as the old and fed from
the same net. 54 ps is the 60 ps limit less the 11% by which the routed
slew exceeded the tree's placement estimate in rebuild1 (104.2 ps routed
against 93.7 ps estimated on the same pin).

Trial at the tree
-----------------

The tree stage was run again on the placed database of rebuild1 with the
bank buffers (trial A), and the leaf split was then applied to trial A's
tree database in a separate session. Clock slew at TT was measured with the
kit's TT Liberty views and placement parasitics in an OpenROAD session that
is not part of the flow, so these are estimates for judging the change, not
sign-off figures.

.. code-block:: text

   post_cts_repair: u_snap/bank\[5\].u_sram/u_macro/clk on sram_clkbuf_7, fed from clknet_4_7__leaf_core_root_regs (leaf clknet_leaf_90_core_root_regs, 32.4 um from the pin)
   post_cts_repair: clknet_leaf_116_core_root_regs split, 66.4 ps at the slow corner over 24 sinks
   post_cts_repair: 7 leaves split

.. list-table::
   :header-rows: 1

   * - Tree (rebuild1 placement)
     - Worst register clock slew at TT, estimated (ps)
     - Pins over 60 ps
     - Hold buffers placed after the tree
   * - rebuild1
     - 93.7
     - 64
     - 6,736 at 2,713 endpoints
   * - banks on their own buffers (trial A)
     - 63.1
     - 19 (one leaf of 40 sinks)
     - 6,601 at 2,615 endpoints
   * - trial A and 7 leaves split
     - 44.3
     - 0
     - not run

The whole flow from synthesis to the tree, with these changes, the per-layer
wire model and the synthesis change of the rtl record, is trial B below.

Trial B, clean flow to the tree
-------------------------------

Trial B ran the flow of commit d86f669 from synthesis to the tree on a clean
clone with an empty build folder (synthesis 152 s, floorplan 233 s, global
placement 499 s, placement 377 s, tree 680 s), at the pinned thread counts
(8 for placement, 10 for the tree).

.. code-block:: text

   post_cts_repair: clknet_leaf_89_core_root_regs split, 77.5 ps at the slow corner over 40 sinks
   post_cts_repair: 7 leaves split
   post_cts_repair: core_clk mean insertion 428.3 ps over 15331 registers, 459.5 ps after 1 pad buffers (target 459)
   post_cts_repair: cap_clk mean insertion 262.3 ps over 1640 registers, 458.5 ps after 8 pad buffers (target 457)
   post_cts_repair: cfg_clk mean insertion 187.2 ps over 334 registers, 358.5 ps after 7 pad buffers (target 357)
   [INFO RSZ-0046] Found 2381 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6248 hold buffers.
   worst slack max 58.24
   worst slack min 10.00

``make clock-report`` on the tree's database (placement parasitics):

.. code-block:: text

   func     slow  core_clk  registers  15331  insertion  459.6 ps  min  428.2  max  509.8  skew  81.6 ps  (latest u_snap/bank[5].row[1]$_DFFE_PP_)
   func     slow  cap_clk   registers   1640  insertion  462.0 ps  min  455.8  max  471.9  skew  16.1 ps  (latest u_front/word_data[91]$_DFF_P_)
   func     slow  cfg_clk   registers    334  insertion  361.2 ps  min  355.6  max  366.7  skew  11.1 ps  (latest u_regs/aw_addr[9]$_DFF_P_)
   func     fast  core_clk  registers  15331  insertion  275.4 ps  min  255.1  max  323.2  skew  68.1 ps  (latest u_snap/bank[5].row[1]$_DFFE_PP_)
   func     slow  core_clk and cfg_clk  pairs   429  offset  90 ps  skew  36.3 ps  (u_regs/threshold_value[9]$_SDFFE_PN0P_ to u_pcs0/scan_threshold[9]$_DFFE_PP_)
   func     fast  core_clk and cfg_clk  pairs   429  offset  45 ps  skew  44.5 ps  (u_regs/threshold_value[9]$_SDFFE_PN0P_ to u_pcs0/scan_threshold[9]$_DFFE_PP_)

The insertion figures at the tree lie above 420 / 420 / 350 ps by design,
since each root is padded to the target plus the shortfall that routing
showed before, and the script reports them as misses at this stage.

.. list-table::
   :header-rows: 1

   * - Figure at the tree
     - rebuild1
     - Trial B
   * - worst register clock slew at TT, estimated
     - 93.7 ps, 64 pins over 60 ps
     - 44.3 ps, none over
   * - core_clk skew, SS / FF
     - not measured at the tree (86.5 / 75.1 ps routed)
     - 81.6 / 68.1 ps
   * - setup / hold after repair
     - +82.0 / +10.0 ps
     - +58.2 / +10.0 ps
   * - hold buffers reported by the repair
     - 6,736 at 2,713 endpoints
     - 6,248 at 2,381 endpoints
   * - named hold buffers on scan-chain hops
     - 2,137
     - 1,603

core_clk skew at the tree is still 1.6 ps over the limit at SS. The latest
register, u_snap/bank[5].row[1], hangs on a leaf of 41 sinks whose buffer
takes 68.4 ps, behind a branch buffer of 8 loads and 45 fF (48.3 ps). The
leaf was not split, since its worst edge is 35.9 ps. Skew is not yet among
the split criteria; that, and routing trial B, are the next steps.

Trial B at global route
-----------------------

Global route and its repair on trial B's tree took 15 min (3.3 GB peak) with
no overflow on any layer (M2 41.9%, M3 35.7%, M4 23.8% used).

.. code-block:: text

   [INFO RSZ-0038] Inserted 286 buffers in 160 nets.
   [INFO RSZ-0046] Found 324 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 334 hold buffers.
   Total cells:                   94504
   worst slack max 27.62
   worst slack min 4.55

Worst paths under global-route parasitics, from a separate OpenROAD session
on the global route's database:

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack (ps)
   * - setup, SS, core_clk
     - u_pcs1/pass_shift[1]
     - u_pcs1/energy[7]
     - +27.6
   * - setup, SS, cfg_clk
     -
     - u_regs/axi_rdata[14]
     - +174.3
   * - hold, FF, core_clk and scan_clk
     - u_pcs0/rec_energy[8]
     - u_pcs0/rec_bin[1] (SI)
     - +4.5
   * - hold, FF, cfg_clk
     -
     - u_regs/ar_addr[5] (SI)
     - +10.2

The same TT estimate of register clock slew, taken with the global route's
parasitics instead of placement's, gives 68.0 ps with 63 pins over 60 ps,
on leaves of about 40 sinks that were not split (clknet_leaf_119 and
clknet_leaf_94 of core_root_regs first). The split threshold is judged on
placement parasitics, which the global route's model (with the raised M3
and M4 resistance of the wire model record) exceeds on these leaves. The
design was not routed in detail, since clock slew is not yet met at global
route. The next step is to judge the split on the global route's parasitics,
or to lower the leaves' sink count for the tree builder.

Leaves split again at global route (trial C)
--------------------------------------------

Placement parasitics are a poor guide to a leaf's routed slew. On trial B,
the leaves that reach 60 ps at TT under global-route parasitics were
estimated at only 28 to 53 ps at TT with placement parasitics, and the two
estimates barely correlate. The global route's own estimate is a better one.
On rebuild1, read leaf by leaf at TT, the slew from the routed extraction
came to a median of 0.87 of the global-route estimate, and every leaf over
60 ps once routed (8 leaves) was over 60 ps at global route as well.

.. list-table::
   :header-rows: 1

   * - Leaf of rebuild1
     - Sinks
     - Global route, TT (ps)
     - Routed, TT (ps)
   * - clknet_leaf_90_core_root_regs
     - 41
     - 122.2
     - 104.2
   * - clknet_leaf_89_core_root_regs
     - 41
     - 98.9
     - 92.7
   * - clknet_leaf_34_core_root_regs
     - 41
     - 93.7
     - 82.8
   * - clknet_leaf_0_core_root_regs
     - 41
     - 60.5
     - 68.7
   * - clknet_leaf_3_u_corr1/acc_clk
     - 40
     - 84.9
     - 66.3

The split therefore runs a second time in the global route hook
(``flow/route.tcl``), with ``flow/leaf_split.tcl`` shared by both passes.
The flow's session has the slow and fast corners only, and on trial B's
leaves the slow corner read 1.07 to 1.33 times the typical one under
global-route parasitics, so a leaf is split there when its worst edge is over
58 ps at SS. Setup and hold are then repaired again with the global
route's parasitics, and the new and moved cells are legalized and routed
incrementally. That repair first stopped with EST-0104 (inconsistent
parasitics state). Estimating the parasitics from placement and then from
the global route, before the repair, clears it; the same sequence on the
flow's small example design shows the error and the fix.

Trial C ran the route stage's global route on trial B's tree database, at 8
threads.

.. code-block:: text

   [INFO RSZ-0046] Found 324 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 334 hold buffers.
   leaf_split: clknet_leaf_119_core_root_regs split, 74.7 ps at the slow corner over 42 sinks
   leaf_split: clknet_leaf_94_core_root_regs split, 72.5 ps at the slow corner over 40 sinks
   leaf_split: 19 leaves split over 58.0 ps
   [INFO RSZ-0046] Found 165 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 171 hold buffers.
   worst slack max 32.39
   worst slack min 10.00

.. list-table::
   :header-rows: 1

   * - At global route
     - Trial B
     - Trial C
   * - leaves split at global route
     - none
     - 19
   * - worst register clock slew at TT, global-route parasitics
     - 68.0 ps, 63 pins over 60 ps
     - 53.1 ps, none over
   * - setup / hold after repair
     - +27.6 / +4.5 ps
     - +32.4 / +10.0 ps
   * - hold buffers at global route
     - 334
     - 334 + 171
   * - standard cells
     - 94,504
     - 94,694

Trial C was not routed in detail. The next routed run takes this step
together with the scan restitch of runs/scan_restitch.rst.
