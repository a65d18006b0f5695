# Reads one integration constraint file against the final netlist. The make
# recipe fails on any warning printed between the two marker lines.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(DESIGN_NAME)

# paths are printed relative to the project, so that records quote them so
proc project_path {path} {
  set root "[pwd]/"
  if {[string first $root $path] == 0} { return [string range $path [string length $root] end] }
  return $path
}
puts "views: reading [project_path $::env(VIEWS_SDC)]"
read_sdc $::env(VIEWS_SDC)
puts "views: read [project_path $::env(VIEWS_SDC)] with [llength [all_clocks]] clocks"

report_checks -path_delay min_max -group_path_count 1 -format end
