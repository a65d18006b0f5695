set_units -time ps -capacitance fF

# scan_clk reaches every root through the scan legs of the clock controllers
# and the cfg clock mux
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# The functional clocks run free at the clock controllers, which keep their
# functional legs closed through the shift and sample scan_en to start the
# next burst.
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
create_clock -name cap_clk -period 2034.5 [get_ports cap_clk]
set_clock_uncertainty -setup 61 [get_clocks cap_clk]
set_clock_uncertainty -hold 10 [get_clocks cap_clk]
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]
# the core controller's burst register is low while scan_en is high
set_case_analysis 0 [get_pins u_core_occ/u_func_icg/ENA]
# the cap controller's burst register is low while scan_en is high
set_case_analysis 0 [get_pins u_cap_occ/u_func_icg/ENA]
# the cfg clock mux holds its functional leg closed in test mode
set_case_analysis 0 [get_pins u_cfg_cmux/u_func_icg/ENA]

# test_mode is static and high in both test modes
set_case_analysis 1 [get_ports test_mode]
# Holding scan_en at 1 would hold the test enable of every clock gate at 1,
# where OpenSTA passes no rising edge and leaves the gated registers untimed,
# so scan_en stays an input.

source constraints/common.sdc

# every data port, scan and test ports included
port_budget scan_clk 4000 [concat $dfe_inputs $result_inputs $axi_inputs {scan_en scan_in[*]}] \
  [concat $result_outputs $axi_outputs {scan_out[*]}]

# The controllers synchronize scan_en into their functional clocks. That
# crossing is bounded to the port budget plus one core period and takes no
# hold check.
set_max_delay -ignore_clock_latency 5000 -from [get_ports scan_en] -to [get_clocks {core_clk cap_clk}]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks {core_clk cap_clk}]

# The test protocol changes scan_en only while scan_clk is low, which the
# pulse-count simulation drives and checks, so the AND gates of the scan legs
# take no gating hold check against the falling edge.
set_false_path -hold -from [get_ports scan_en] -through [get_pins {u_core_occ/u_scan_and/B u_cap_occ/u_scan_and/B}]
