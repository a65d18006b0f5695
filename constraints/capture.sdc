set_units -time ps -capacitance fF

# core_clk and cap_clk pass the burst gates of their controllers
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name cap_clk -period 2034.5 [get_ports cap_clk]
set_clock_uncertainty -setup 61 [get_clocks cap_clk]
set_clock_uncertainty -hold 10 [get_clocks cap_clk]

# scan_clk clocks the cfg domain through the cfg clock mux
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# cfg_clk runs free at the cfg clock mux, whose functional leg stays closed
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]
# the cfg clock mux holds its functional leg closed in test mode
set_case_analysis 0 [get_pins u_cfg_cmux/u_func_icg/ENA]

# test_mode is static and high in both test modes
set_case_analysis 1 [get_ports test_mode]
# scan_en is held low through the capture burst
set_case_analysis 0 [get_ports scan_en]
# scan_in carries data only in shift and is held static otherwise
set_case_analysis 0 [get_ports {scan_in[*]}]

source constraints/common.sdc

# DFE samples
port_budget cap_clk 750 $dfe_inputs {}

# result stream
port_budget core_clk 450 $result_inputs $result_outputs

# AXI4-Lite, interrupt and scan outputs on the cfg domain's scan_clk
port_budget scan_clk 4000 $axi_inputs [concat $axi_outputs {scan_out[*]}]

# Chains end on functional registers. The tester reads scan_out only after
# shift resumes, so no capture pulse is followed by a sampling edge.
set_false_path -setup -from [get_clocks {core_clk cap_clk}] -to [get_ports {scan_out[*]}]

source constraints/crossings.sdc
