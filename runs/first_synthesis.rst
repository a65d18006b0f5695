First synthesis and the lane count
==================================

The first synthesis of the full RTL at LANES = 32 (``make synth``, hierarchical,
LVT, slow corner, ``SYNTH_ARGS = -noabc``, empty adder map) counted 173,232
cells, three and a half times the planned 57,000. The lanes were the cause:

.. code-block:: text

   173232  3.5E+04 barite_srch
     1970  265.021   srch_corr_lane$barite_srch.u_corr0.lane[0].u_lane
     6617  766.821 srch_pcs$barite_srch.u_pcs0
     6082   772.23 srch_cap_fifo$barite_srch.u_fifo
     5530  656.756 srch_replay$barite_srch.u_replay0

A lane is 1,970 cells (335 flops, 265 um2), not the 420 of the plan's
estimate: its 256-chip reference ring needs a shift-or-load multiplexer on
every flop, and the kit maps each into two or three small gates. The rest of
the block came to about 47,000 cells. A plain ABC mapping of one lane for
delay gave 1,305 cells, so no mapping brings 64 lanes near the plan.

LANES is set within 16 to 48 to the value whose cell count comes nearest
50,000 without padding or cutting function. Every accepted value is above it,
so LANES = 16, the smallest, was chosen.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells at synthesis
     - Area with macros (um2)
   * - 32
     - 173,232
     - 34,986
   * - 16
     - 84,799
     - 24,200

At 16 lanes the standard cells take 11,560 um2 and the macros 12,640 um2.
At 53% utilization that asks for an L of about 50,000 um2, so the bounding
box grew from the plan's 288 x 192 um to 299.7 x 199.8 um.
