Hand-off views
==============

The hand-off views were built by the targets of ``flow/views.mk`` on the
routed database of rebuild1 (commit 71f658e, ``6_final.odb`` with its SPEF),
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
reserved obstructions that hold the notch are written into it, and its
bloated obstructions (21,897 rectangles) left gaps on every routing layer.
M1 to M7 are now rewritten as solid obstructions over the die polygon, less a
window around each signal pin that reaches one routing pitch past the pin on
every side. M8, M9 and the implant layers are kept as the flow writes them,
clipped to the die polygon. On the abstract of rebuild1 this gives 1,277
obstruction shapes, of which 305 are on M1 to M7 (100 on M4 and 195 on M5,
where the pins are). The check now also requires each of M1 to M7 to cover
at least 99% of the outline and no signal pin on those layers to be covered.
It fails on a copy with one M3 obstruction over the whole box (``FAIL
obstructions cover 9580.8 um2 outside the outline (notch)``) and on a copy
with one M5 obstruction over the lower left pins (109 failures, ``FAIL pin
axi_araddr[0] on M5 is covered by an obstruction``). The earlier abstract
fails the new check on cover (M7 at 5,881.5 of 50,299.3 um2) and on pins.
These figures come from rewriting the abstract of the earlier views run, not
from a new ``views-abstract`` session.

A constraint file naming a missing reference register fails the read
(``[WARNING STA-0363] pin ... not found``). ``views-sdc-committed`` compares
``constraints/integration`` with the files just built and fails on a copy
with one input delay changed from 750 to 1750. It passed against the files
of the earlier views run.

Derates
-------

The models carry no on-chip variation derate, and integration must apply it.
``write_timing_model`` sets the derating factors aside, together with the port
delays and external loads, while it builds the model, so a derate in the
constraints never reaches the tables. Integration applies 5% (early 0.95,
late 1.05) to every arc of the model. Note that the block derates the SRAMs by
10%, which a flat derate on the model cannot reproduce, so a port path
through an SRAM is optimistic in the model by the difference.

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

Shift mode
----------

The shift models are still missing. A session on the same database with the
shift constraints (``read_db``, ``read_spef`` and ``read_sdc`` in 44 s, one
thread) had not finished its first command after 19 minutes, ``report_checks
-from [get_ports axi_wdata[0]] -path_delay min_max``, and was stopped at its
20 minute limit. The sign-off timing of rebuild1 finished the shift mode at
SS in about 3 minutes with the same constraints, so the full update is not
the cost. The slow part is the search from one port, which is also what
``write_timing_model`` does for every input bit (rise and fall) before it
visits every endpoint. In func and capture both take seconds.

The likely cause is scan_en, which is left an input in shift. It drives the
select of every scan multiplexer and, through the B pins of the two
controllers' AND gates, the scan legs of the clock trees, so a search that
starts at a port can reach the clock pins of all 17,300 registers and carry
the exception states of the scan_en false path and maximum delay along.
This has not been confirmed, and it does not explain the time spent on a
search from axi_wdata[0]. A false path from scan_en through those AND gates
was to be tried in the model session only, but the session did not reach it.

Open items
----------

- The shift models at SS and FF are missing, so ``views-compare`` still fails
  with two missing views, and ``make views-only`` has not run from end to end.
  The cause of the slow search in shift mode has not been found.
- ``views-abstract`` and ``views-lef-check-fail`` have not been run through
  make. The new obstructions and both failing cases were checked by running
  the scripts on the abstract of the earlier views run.
- The SPEF and GDS copy into the views folder was not run.
