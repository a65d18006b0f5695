Barite-SRCH integration notes
=============================

These notes state what the modem must provide around ``barite_srch`` and what
it can rely on. Ports and registers are specified in the interface
specification, and the function in the plan.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Insertion delay inside the block
   * - core_clk
     - modem PLL, through its OCC
     - 1.000 ns
     - 420 ps, through ``u_core_occ``
   * - cap_clk
     - DFE, through its OCC
     - 2.0345 ns
     - 420 ps, through ``u_cap_occ``
   * - cfg_clk
     - modem PLL, 1:2 to core_clk
     - 2.000 ns
     - 350 ps, through ``u_cfg_cmux``
   * - scan_clk
     - SoC test controller
     - 10.0 ns
     - test only

cfg_clk is timed with core_clk as a synchronous pair, and every cfg_clk
rising edge must coincide with a core_clk rising edge at the pins. Because the
block's cfg tree is 70 ps shorter than its core tree, core and cfg sinks land
together only when the modem delivers cfg_clk later than core_clk by that
difference. This offset is a condition on the modem. The constraints time
every path between the two clocks over an offset from 0 ps to the late value
of each corner, so that hold is checked in both directions at both ends of
the range:

.. list-table::
   :header-rows: 1

   * - Corner
     - cfg_clk late at the pin, relative to core_clk
   * - SS 0.63 V 100 C
     - 0 to 90 ps
   * - TT
     - 0 to 65 ps
   * - FF 0.77 V 25 C
     - 0 to 45 ps

An offset outside this range is not covered by the sign-off.

Resets
------

Each of core_rst_n, cap_rst_n and cfg_rst_n may be asserted at any time,
asynchronously, and must stay low for at least 64 ns. The resets may be
asserted and released in any order. The effect of each reset alone is given
in the interface specification.

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks at the pins
   * - func
     - 0
     - 0
     - core_clk, cap_clk, cfg_clk
   * - shift
     - 1
     - 1
     - scan_clk for every chain
   * - capture
     - 1
     - 0
     - core_clk and cap_clk free-running, then one scan_clk pulse

The tester keeps core_clk and cap_clk running whenever test_mode or scan_en
changes, and changes test_mode and scan_en only while scan_clk is low. After a
change of test_mode, scan_clk stays low for at least 3 cycles of the slowest
functional clock (6.2 ns). In capture, each controller gives its first pulse
10 to 11 functional cycles after the fall of scan_en at the pin, and
test_burst_len selects one or two pulses. scan_en must stay low for at least
13 cycles of the slowest functional clock (30 ns is used) before the single
scan_clk pulse that captures the cfg domain, and before it rises again.

The 16 chains run from scan_in[k] to scan_out[k]. Each chain lies within one
clock domain. Scan flops of this kit have an inverting output, so a chain may
invert its data. Reset synchronizers and controller state are not scanned.

Power
-----

The block has one supply (VDD) and one ground (VSS), with pins on the top
straps (M9). The IR drop target of 3% per rail covers the block alone; the
modem's own grid adds its drop on top.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - notch inner edges
     - dfe_i, dfe_q, dfe_valid, cap_clk, cap_rst_n
   * - south
     - res_data, res_valid, res_ready, axi_*, irq, core_clk, cfg_clk,
       core_rst_n, cfg_rst_n
   * - west
     - scan_clk, scan_en, test_mode, test_burst_len, scan_in, scan_out
