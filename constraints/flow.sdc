set_units -time ps -capacitance fF

# The flow times functional and shift paths in one session, so test_mode and
# scan_en stay free and scan_clk reaches every root beside the functional
# clocks. Sign-off times each mode alone.

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# cap_clk
create_clock -name cap_clk -period 2034.5 [get_ports cap_clk]
set_clock_uncertainty -setup 61 [get_clocks cap_clk]
set_clock_uncertainty -hold 10 [get_clocks cap_clk]

# cfg_clk, late from the modem as in func mode
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]
source constraints/cfg_offset.sdc
set_clock_latency -source -early 0 [get_clocks cfg_clk]
set_clock_latency -source -late $cfg_offset_late [get_clocks cfg_clk]

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Shift and functional clocks never meet at a root in one mode here.
set_clock_groups -physically_exclusive -group scan_clk -group {core_clk cap_clk cfg_clk}

source constraints/common.sdc

# functional ports
port_budget cap_clk 750 $dfe_inputs {}
port_budget core_clk 450 $result_inputs $result_outputs
port_budget cfg_clk 900 $axi_inputs $axi_outputs

# scan and test ports
port_budget scan_clk 4000 {test_mode scan_en scan_in[*]} {scan_out[*]}

# functional ports in shift
# Shift times the functional ports against scan_clk as well, as the shift
# constraints do. Without these budgets repair never saw the DFE inputs' hold
# in shift, which missed by 33 ps at sign-off on trial D (runs/trial_d.rst).
set shift_budget [at_mean_arrival scan_clk]
set shift_inputs [get_ports [concat $dfe_inputs $result_inputs $axi_inputs]]
set shift_outputs [get_ports [concat $result_outputs $axi_outputs]]
set_input_delay {*}$shift_budget -max 4000 -add_delay $shift_inputs
set_input_delay {*}$shift_budget -min 0 -add_delay $shift_inputs
set_output_delay {*}$shift_budget -max 4000 -add_delay $shift_outputs
set_output_delay {*}$shift_budget -min 0 -add_delay $shift_outputs

# The test protocol changes scan_en and test_mode only while scan_clk is low,
# which the pulse-count simulation drives and checks, so the AND gates of the
# scan legs take no gating hold check against the falling edge.
set_false_path -hold -from [get_ports {scan_en test_mode}] \
  -through [get_pins {u_core_occ/u_scan_and/B u_cap_occ/u_scan_and/B u_cfg_cmux/u_scan_and/B}]

source constraints/crossings.sdc
