First synthesis and the lane count
==================================

The first synthesis of the full RTL at LANES = 32 (``make synth``,
hierarchical, LVT, slow corner, ``SYNTH_ARGS = -noabc``, empty adder map)
counted 131,600 cells, more than twice the planned 57,000. The lanes were the
cause: one lane is 1,335 cells (198.7 um2, 330 flops), not the 420 of the
plan's estimate. Its 256-chip reference ring needs a shift-or-load
multiplexer on every flop, and the kit maps each into two or three small
gates.

LANES is set within 16 to 48 to the value whose cell count comes nearest
50,000 without padding or cutting function. Every accepted value is above it,
so LANES = 16, the smallest, was chosen.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells at synthesis
     - Area with macros (um2)
   * - 32
     - 131,600
     - 30,983
   * - 16
     - 87,811
     - 24,465

At 16 lanes the macros take 12,640 um2 of that. At 53% utilization, with
the scan flops' growth and the taps, that asks for an L of about 50,300 um2,
so the bounding box grew from the plan's 288 x 192 um to 299.7 x 199.8 um.

A first count of 173,232 cells at 32 lanes, quoted in an earlier commit,
came from placeholder modules synthesized while the units were being
written, not from this RTL.
