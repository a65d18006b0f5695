source /opt/signoff/sdc.tcl

# environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Ports count from the mean clock arrival at their registers, and hold at the
# far side is met by a minimum delay of zero.
proc port_budget {clock delay inputs outputs} {
  set outside [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay [get_ports $inputs]
    set_input_delay {*}$outside -min 0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay [get_ports $outputs]
    set_output_delay {*}$outside -min 0 [get_ports $outputs]
  }
}

set dfe_inputs {dfe_i[*] dfe_q[*] dfe_valid}
set result_inputs {res_ready}
set result_outputs {res_data[*] res_valid}
set axi_inputs {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}
set axi_outputs {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid irq}
set reset_inputs {core_rst_n cap_rst_n cfg_rst_n}

# Reset pins are asserted asynchronously and released through two-stage
# synchronizers (passed through in test mode). They are bounded to one core
# period from the pin and take no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports $reset_inputs]
set_false_path -hold -from [get_ports $reset_inputs]

# test_burst_len is static while a burst runs and is read by the clock
# controllers in their functional clocks, so it is bounded like a reset.
set_max_delay -ignore_clock_latency 1000 -from [get_ports test_burst_len]
set_false_path -hold -from [get_ports test_burst_len]
