Hand-off views
==============

The hand-off views were built by ``make views-only`` at commit 835c888 (the
views run) on the routed database of rebuild1 (commit 71f658e,
``6_final.odb`` with its SPEF and GDS), each OpenROAD session on one thread. This views run went from end
to end and every step passed. Session times of the earlier views run, in
which the shift models did not finish, are given beside them.

.. list-table::
   :header-rows: 1

   * - View
     - Result
     - Session time
     - Earlier views run
   * - Liberty, func at SS and FF
     - written
     - 164 s and 179 s
     - 180 s each
   * - Liberty, shift at SS and FF
     - written
     - 104 s and 89 s
     - SS stopped by hand after 19 minutes, FF not run
   * - Liberty, capture at SS and FF
     - written
     - 97 s and 102 s
     - 104 s and 98 s
   * - LEF and both netlists
     - written, LEF check passes
     - 37 s with the obstruction rewrite
     - 21 s for the session
   * - integration constraints, three modes
     - written, read against the final netlist with no warning, and equal
       to ``constraints/integration``
     - 330 s for the three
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
The shape counts and the two failing copies were first checked on the
abstract of the earlier views run. ``views-abstract`` and
``views-lef-check-fail`` in this views run gave the same figures.

A constraint file naming a missing reference register fails the read
(``[WARNING STA-0363] pin ... not found``). ``views-sdc-committed`` compares
``constraints/integration`` with the files just built and fails on a copy
with one input delay changed from 750 to 1750. It passes in this views run.
Each port budget names the register nearest its clock's mean arrival on the
database the views come from, so the views of another database give other
names. On trial D's ECO database the three files differ from the committed
ones in those names, and in func also in the clock of scan_out[12] to
scan_out[15]: on trial D those four chains lie in other domains than on the
database that the committed files came from. ``make views`` therefore reports whether the
copies match and does not fail on it; ``make views-sdc-renew`` copies the
files of a release run into ``constraints/integration``, and
``views-sdc-committed`` checks them there.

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
the SPEF). Figures are in ps and come from this views run. The output delays are read from the model at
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
   * - shift SS
     - scan_in[0]
     - setup / hold
     - scan_clk
     - -266.1 / 315.0
     - -232.9 / 349.2
   * - shift SS
     - scan_out[0]
     - delay
     - scan_clk
     - 640.1
     - 657.2
   * - shift SS
     - scan_en
     - setup / hold
     - scan_clk
     - 650.4 / 354.4
     - 727.1 / 385.6
   * - shift FF
     - scan_in[0]
     - setup / hold
     - scan_clk
     - -182.4 / 215.6
     - -162.7 / 235.9
   * - shift FF
     - scan_out[0]
     - delay
     - scan_clk
     - 373.3
     - 385.0
   * - shift FF
     - scan_en
     - setup / hold
     - scan_clk
     - 417.9 / 224.2
     - 464.9 / 242.5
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

In capture, dfe_i[0] and res_data[0] give the same figures as in func. In
shift, dfe_i[0], res_data[0], axi_wdata[0] and axi_rdata[0] are budgeted
against scan_clk, and axi_wdata[0] and axi_rdata[0] give the same figures as
in capture. scan_in[0] and scan_en are held at 0 by case analysis in func and
capture. scan_out[0] has no setup path in func and capture (false path), so
its delay is not compared there. The func and capture figures are the same as
in the earlier views run.

The models are optimistic by 17 to 36 ps because they carry no on-chip
variation derate. For dfe_i[0] at SS, the block's data delay of 198.8 ps
divided by 1.05, less its capture clock of 405.5 ps divided by 0.95, plus the
setup time of 13.7 ps, gives -223.8 ps, which is the model's figure. The
output delays differ a further 16 ps or so at SS. The wire from the output
buffer to the pin (16.5 ps on res_data[0]) appears to be left out of the
model, but this has not been confirmed.

scan_en has the largest setup arc, 650.4 ps at SS, because it reaches about
17,300 scan enables through a buffer tree. Its worst path to a scan enable in
shift takes 1,117.5 ps from the port against a capture clock of 445.4 ps, and
1,117.5 / 1.05 - 445.4 / 0.95 + 55.0 (setup) gives the model's 650.4 ps, so
the difference of 76.7 ps is the derate alone. The shift models also hold
setup arcs from scan_en to core_clk (89.5 ps at SS) and cap_clk (71.8 ps),
from the synchronizers in the clock controllers. The integration constraints
bound these by the same 5 ns maximum delay and hold false path as the block.

Shift mode
----------

In the earlier views run the shift models did not appear within 20 minutes.
The model writer was not the cause. A session that ran ``write_timing_model``
alone on the shift constraints at SS wrote the model in 31 s. The time went
into the port reports that ``flow/views/liberty.tcl`` writes before the model,
and the first of them, ``report_checks -from dfe_i[0]``, was still searching
when it was stopped at 420 s.

In shift every data port, scan_en included, is budgeted against scan_clk at
the mean clock arrival, so its input delay names a reference register
(``u_sched/queue_entry1[82]$_DFFE_PP_/CLK`` on rebuild1). scan_en also drives
the B pins of the scan-leg AND gates of the two clock controllers, so in the
timing graph it reaches the clock pins of the core and cap domains, the
reference pin among them. A search from given start points (``report_checks
-from``, and ``write_timing_model`` for each input) passes every pin it
reaches on to its whole fanout, whether its arrivals changed or not, and it
follows every edge of the graph, one disabled by ``set_disable_timing``
included. At the reference pin it queues every input budgeted against that
pin once more. A search from scan_en, or from any port as the first search of
a session, when every input is seeded, therefore comes back to the reference
pin and never ends. A full update ends, because it passes on only the
arrivals that changed. ``write_timing_model`` sets the port delays aside
while it builds the model, reference pins included, so its own searches are
not affected. In func and capture scan_en is held at 0 and is not budgeted.

The profile below was taken on the rebuild1 database with the shift
constraints at SS, one thread. With ``sta::set_debug search 2`` the search
from scan_en visited about 40,200 pins a turn, from scan_en through the scan
legs and the clock trees to the reference pin and back to the budgeted
inputs, and went round 187 times in two minutes. A ``set_disable_timing`` of
B to Y on both AND gates left the loop as it was.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``read_db`` and ``read_spef``
     - 33 to 36 s
   * - ``read_sdc`` of the shift constraints, with the mean clock arrivals
     - 25 to 29 s
   * - full update, max then min (69,846 tags)
     - 3.9 s and 0.6 s
   * - ``report_checks -from`` scan_in[0], after the full update
     - 0.3 s
   * - ``report_checks -from`` axi_wdata[0], after the full update
     - 0.6 s
   * - ``report_checks -from`` scan_en, after the full update
     - not finished, stopped after 16 minutes
   * - ``report_checks -from`` dfe_i[0] as the first search (earlier script)
     - not finished, stopped after 420 s
   * - ``write_timing_model`` alone
     - 31 s

The size of the model was not the cost either. The shift model at SS holds
348 timing groups on 242 pins (func 310, capture 314), 334 of them against
scan_clk, and no mode has a combinational arc from an input to an output.

``liberty.tcl`` now brings the timing up to date before the port reports,
so a search from a port revisits only its own fanout. An input whose fanout
reaches a reference pin of the port budgets is found by walking the graph
edges that a search follows, and its paths are taken to its endpoints
(``find_timing_paths -to``) instead of from the port. Of the paths that start
at the port, the worst one captured by the clock of its own budget is
reported, because the synchronizers that sample scan_en are bounded by a
maximum delay and would come first. In this views run only scan_en in shift
is reported this way. The model sessions read the sign-off's shift
constraints unchanged, with no exception added. scan_en is now one of the
compared ports in every mode.

Release 1.0
-----------

``make views`` in the ``make signoff`` of release 1.0 (runs/release-1.0.rst)
built all six Liberty models from the ECO's database, each in a session of
its own (81 to 155 s), and every step passed. Its comparison of port arcs
(``flow/views/compare.py``, figures in ps; rows that case analysis or a
false path leave empty are omitted here):

.. code-block:: text

   barite_srch_func_ss.lib: 149 s
   barite_srch_func_ff.lib: 155 s
   barite_srch_shift_ss.lib: 81 s
   barite_srch_shift_ff.lib: 81 s
   barite_srch_capture_ss.lib: 87 s
   barite_srch_capture_ff.lib: 92 s
   view                     port           arc    clock       liberty     block    diff
   barite_srch_func_ss      dfe_i[0]       setup  cap_clk      -169.6    -137.9   -31.7
   barite_srch_func_ss      dfe_i[0]       hold   cap_clk       227.3     258.4   -31.2
   barite_srch_func_ss      res_data[0]    delay  core_clk      565.7     614.2   -48.5
   barite_srch_func_ss      axi_wdata[0]   setup  cfg_clk        22.7      57.3   -34.6
   barite_srch_func_ss      axi_wdata[0]   hold   cfg_clk        36.1      69.4   -33.3
   barite_srch_func_ss      axi_rdata[0]   delay  cfg_clk       608.2     623.1   -14.8
   barite_srch_func_ff      dfe_i[0]       setup  cap_clk      -117.9    -100.1   -17.8
   barite_srch_func_ff      dfe_i[0]       hold   cap_clk       145.6     163.8   -18.1
   barite_srch_func_ff      res_data[0]    delay  core_clk      334.4     360.4   -26.0
   barite_srch_func_ff      axi_wdata[0]   setup  cfg_clk       -14.4       4.7   -19.1
   barite_srch_func_ff      axi_wdata[0]   hold   cfg_clk        40.0      59.2   -19.2
   barite_srch_func_ff      axi_rdata[0]   delay  cfg_clk       345.7     355.9   -10.2
   barite_srch_shift_ss     dfe_i[0]       setup  scan_clk     -272.9    -236.0   -36.8
   barite_srch_shift_ss     dfe_i[0]       hold   scan_clk      329.8     366.1   -36.3
   barite_srch_shift_ss     res_data[0]    delay  scan_clk      618.0     669.1   -51.1
   barite_srch_shift_ss     axi_wdata[0]   setup  scan_clk      -39.3      -1.7   -37.7
   barite_srch_shift_ss     axi_wdata[0]   hold   scan_clk       99.3     135.7   -36.4
   barite_srch_shift_ss     axi_rdata[0]   delay  scan_clk      671.4     689.4   -18.0
   barite_srch_shift_ss     scan_in[0]     setup  scan_clk     -263.8    -229.3   -34.5
   barite_srch_shift_ss     scan_in[0]     hold   scan_clk      316.8     352.3   -35.6
   barite_srch_shift_ss     scan_out[0]    delay  scan_clk      625.2     641.7   -16.4
   barite_srch_shift_ss     scan_en        setup  scan_clk      624.4     699.9   -75.4
   barite_srch_shift_ss     scan_en        hold   scan_clk      361.0     393.2   -32.2
   barite_srch_shift_ff     dfe_i[0]       setup  scan_clk     -180.8    -159.9   -20.9
   barite_srch_shift_ff     dfe_i[0]       hold   scan_clk      208.8     230.1   -21.3
   barite_srch_shift_ff     res_data[0]    delay  scan_clk      367.1     394.8   -27.6
   barite_srch_shift_ff     axi_wdata[0]   setup  scan_clk      -51.9     -31.0   -20.9
   barite_srch_shift_ff     axi_wdata[0]   hold   scan_clk       78.2      99.3   -21.1
   barite_srch_shift_ff     axi_rdata[0]   delay  scan_clk      383.8     395.9   -12.1
   barite_srch_shift_ff     scan_in[0]     setup  scan_clk     -184.4    -163.9   -20.5
   barite_srch_shift_ff     scan_in[0]     hold   scan_clk      220.1     241.4   -21.2
   barite_srch_shift_ff     scan_out[0]    delay  scan_clk      363.7     375.2   -11.5
   barite_srch_shift_ff     scan_en        setup  scan_clk      399.4     444.8   -45.4
   barite_srch_shift_ff     scan_en        hold   scan_clk      234.0     252.6   -18.7
   barite_srch_capture_ss   dfe_i[0]       setup  cap_clk      -169.6    -137.9   -31.7
   barite_srch_capture_ss   dfe_i[0]       hold   cap_clk       227.3     258.4   -31.2
   barite_srch_capture_ss   res_data[0]    delay  core_clk      565.7     614.2   -48.5
   barite_srch_capture_ss   axi_wdata[0]   setup  scan_clk      -39.3      -1.7   -37.7
   barite_srch_capture_ss   axi_wdata[0]   hold   scan_clk       99.3     135.7   -36.4
   barite_srch_capture_ss   axi_rdata[0]   delay  scan_clk      671.4     689.4   -18.0
   barite_srch_capture_ff   dfe_i[0]       setup  cap_clk      -117.9    -100.1   -17.8
   barite_srch_capture_ff   dfe_i[0]       hold   cap_clk       145.6     163.8   -18.1
   barite_srch_capture_ff   res_data[0]    delay  core_clk      334.4     360.4   -26.0
   barite_srch_capture_ff   axi_wdata[0]   setup  scan_clk      -51.9     -31.0   -20.9
   barite_srch_capture_ff   axi_wdata[0]   hold   scan_clk       78.2      99.3   -21.1
   barite_srch_capture_ff   axi_rdata[0]   delay  scan_clk      383.8     395.9   -12.1

As in the views run above, every model figure lies below the block's own,
here by 10.2 to 75.4 ps, and the difference is largest at SS, where the
block's 5% on-chip variation derate acts on the longest clock and data
delays; scan_en in shift, through its buffer tree to about 17,500 scan
enables, differs most. None of these paths passes through an SRAM. The
integration constraints that these views wrote differ from the committed
ones only in their reference pins, and the committed copies in
``constraints/integration`` were renewed from them.

Open items
----------

- The walk that finds an input reaching a reference pin has no failing case
  of its own. In the views run it picked scan_en in both shift sessions and
  no other port. If it missed an input, the search from that input would not
  end and the session would fail at its 1200 s limit, as the earlier script
  did.
- scan_en is compared only against scan_clk. Its arcs to core_clk and
  cap_clk, which come from maximum-delay paths, are not compared.
