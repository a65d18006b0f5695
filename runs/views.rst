Hand-off views
==============

The hand-off views were built by the targets of ``flow/views.mk`` on the
routed database of release1 (commit 71f658e, ``6_final.odb`` with its SPEF),
each OpenROAD session on one thread. ``make views-only`` had not yet run from
end to end, because the shift-mode models did not finish (below).

.. list-table::
   :header-rows: 1

   * - View
     - Result
     - Session time
   * - Liberty, func at SS and FF
     - written
     - 180 s each
   * - Liberty, capture at SS and FF
     - written
     - 104 s and 98 s
   * - Liberty, shift at SS
     - stopped by hand after 19 minutes in ``write_timing_model``
     -
   * - LEF and both netlists
     - written, LEF check passes
     - 21 s
   * - integration constraints, three modes
     - written and read against the final netlist with no warning
     - 259 s for the three

Each Liberty model is written in a session with exactly one corner loaded.
Source latency is set to zero before ``write_timing_model``, so the cfg_clk
offset stays in the integration constraints. The SS and FF models read the
same SPEF, because the kit has one set of extraction rules.

The flow's abstract covered the notch of the L on every layer, since the
reserved obstructions that hold the notch are written into it. The
obstructions are now clipped to the die polygon. The check fails on a copy
with one M3 obstruction over the whole box (``FAIL obstructions cover 9580.8
um2 outside the outline (notch)``), and a constraint file naming a missing
reference register fails the read (``[WARNING STA-0363] pin ... not found``).

Port arcs
---------

``flow/views/compare.py`` sets each Liberty arc beside the block's own path in
the same mode and corner (``report_checks`` with the mode's constraints and
the SPEF). Figures are in ps. The output delays are read from the model at
5 fF. None of these paths passes through an SRAM.

.. list-table::
   :header-rows: 1

   * - View
     - Port
     - Arc
     - Clock
     - Liberty
     - Block
   * - func SS
     - dfe_i[0]
     - setup / hold
     - cap_clk
     - -223.8 / 272.8
     - -193.0 / 303.4
   * - func SS
     - res_data[0]
     - delay
     - core_clk
     - 546.5
     - 592.7
   * - func SS
     - axi_wdata[0]
     - setup / hold
     - cfg_clk
     - -8.5 / 63.3
     - 24.1 / 94.9
   * - func SS
     - axi_rdata[0]
     - delay
     - cfg_clk
     - 599.7
     - 614.4
   * - func FF
     - dfe_i[0]
     - setup / hold
     - cap_clk
     - -150.0 / 179.1
     - -132.5 / 197.2
   * - func FF
     - res_data[0]
     - delay
     - core_clk
     - 318.4
     - 343.0
   * - func FF
     - axi_wdata[0]
     - setup / hold
     - cfg_clk
     - -31.3 / 57.0
     - -13.2 / 75.3
   * - func FF
     - axi_rdata[0]
     - delay
     - cfg_clk
     - 346.1
     - 356.3
   * - capture SS
     - axi_wdata[0]
     - setup / hold
     - scan_clk
     - -75.4 / 131.4
     - -39.5 / 166.3
   * - capture SS
     - axi_rdata[0]
     - delay
     - scan_clk
     - 667.8
     - 685.9
   * - capture FF
     - axi_wdata[0]
     - setup / hold
     - scan_clk
     - -72.8 / 99.1
     - -52.6 / 119.5
   * - capture FF
     - axi_rdata[0]
     - delay
     - scan_clk
     - 388.1
     - 400.5

In capture, dfe_i[0] and res_data[0] give the same figures as in func.
scan_in[0] is held at 0 by case analysis in func and capture. scan_out[0] has
no setup path in func and capture (false path), so its delay is not compared.

The models are optimistic by 17 to 36 ps because they carry no on-chip
variation derate. For dfe_i[0] at SS, the block's data delay of 198.8 ps
divided by 1.05, less its capture clock of 405.5 ps divided by 0.95, plus the
setup time of 13.7 ps, gives -223.8 ps, which is the model's figure. The
output delays differ a further 16 ps or so at SS. The wire from the output
buffer to the pin (16.5 ps on res_data[0]) appears to be left out of the
model, but this has not been confirmed.

Open items
----------

- The shift models at SS and FF are missing, so ``views-compare`` fails with
  two missing views.
- A SPEF and GDS copy into the views folder was not run.
- No check compares the committed ``constraints/integration`` files with
  those just built.
- Integration must apply the derates itself, or the models must be written
  with them.
