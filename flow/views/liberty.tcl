# Runs under the flow's environment with exactly one corner in CORNERS, so
# that the model takes that corner's delays alone.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

set mode $::env(VIEWS_MODE)
set view $::env(VIEWS_NAME)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# port paths of the block, for the comparison with the model
set reports $::env(VIEWS_DIR)/compare/$view
file mkdir $reports
foreach port $::env(VIEWS_PORTS) {
  set stem [string map {[ _ ] {}} $port]
  set direction [get_property [get_ports $port] direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    report_checks $side [get_ports $port] -path_delay $delay -unconstrained \
      -format full_clock_expanded -digits 3 > $reports/$stem.$delay.rpt
  }
}

# The model would carry the source latency of cfg_clk, which belongs to the
# integration constraints, so every source latency is set to zero first.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $view -cell_name $::env(DESIGN_NAME) $::env(VIEWS_DIR)/$view.lib
