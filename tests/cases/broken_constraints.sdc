source constraints/func.sdc

# a constraint that matches nothing
set_multicycle_path 2 -setup -to [get_pins u_snap/no_such_register/D]

# an output left without its budget, so its endpoint is unconstrained
unset_output_delay -clock core_clk [get_ports res_valid]

# a reset pin whose bound is lost, so its synchronizers' first stages are unconstrained
set_false_path -setup -from [get_ports cap_rst_n]
