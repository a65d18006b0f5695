# Timing of a placed database in one mode, with placement parasitics and
# ideal clocks: setup at the slow corner, hold at the fast one.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -group_path_count 2 -digits 1
report_checks -path_delay min -group_path_count 1 -format end

# cells by threshold flavour
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
puts "cells by flavour: $flavours"
