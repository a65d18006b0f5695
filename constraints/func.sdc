set_units -time ps -capacitance fF

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# cap_clk
create_clock -name cap_clk -period 2034.5 [get_ports cap_clk]
set_clock_uncertainty -setup 61 [get_clocks cap_clk]
set_clock_uncertainty -hold 10 [get_clocks cap_clk]

# cfg_clk
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# The modem delivers cfg_clk after core_clk by the difference of the
# insertions, within a tolerance. The range starts at zero, so cfg-to-core
# hold is timed without offset and core-to-cfg hold at the late value.
source constraints/cfg_offset.sdc
set_clock_latency -source -early 0 [get_clocks cfg_clk]
set_clock_latency -source -late $cfg_offset_late [get_clocks cfg_clk]

# test_mode is static and low in functional operation
set_case_analysis 0 [get_ports test_mode]
# scan_en is held low outside scan shift
set_case_analysis 0 [get_ports scan_en]
# scan_clk is held low outside test
set_case_analysis 0 [get_ports scan_clk]
# scan_in carries data only in shift and is held static otherwise
set_case_analysis 0 [get_ports {scan_in[*]}]

source constraints/common.sdc

# DFE samples
port_budget cap_clk 750 $dfe_inputs {}

# result stream
port_budget core_clk 450 $result_inputs $result_outputs

# AXI4-Lite and interrupt
port_budget cfg_clk 900 $axi_inputs $axi_outputs

# Every chain ends on a functional register, and its output counts from that
# register's clock, so that the port keeps a hold check.
foreach port [get_ports {scan_out[*]}] {
  set clock core_clk
  foreach start [get_fanin -to $port -flat -startpoints_only] {
    set clocks [get_property $start clocks]
    if {[llength $clocks]} { set clock [get_name [lindex $clocks 0]] }
  }
  port_budget $clock 4000 {} [get_full_name $port]
}
# the SoC reads scan_out only in scan shift, so no capture edge samples it here
set_false_path -setup -to [get_ports {scan_out[*]}]

source constraints/crossings.sdc
