# LEF abstract and netlists of VIEWS_DB, and the outline for the LEF check.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_DB)

set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)

# The flow's abstract covers the notch of the L, where the DFE is placed, and
# its bloated obstructions leave gaps on every layer. The make recipe
# replaces M1 to M7 with solid obstructions over the die polygon afterwards.
write_abstract_lef -bloat_factor $::env(VIEWS_LEF_BLOAT) $views/$design.lef

write_verilog $views/$design.v
write_verilog -include_pwr_gnd $views/$design.pg.v

# die polygon in microns, one vertex a line
set block [ord::get_db_block]
set outline [open $views/outline.txt w]
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  puts $outline "[ord::dbu_to_microns [$point getX]] [ord::dbu_to_microns [$point getY]]"
}
close $outline

# routing pitch in microns, for the pin windows
set pitch [open $views/pitch.txt w]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $pitch "[$layer getName] [ord::dbu_to_microns [$layer getPitch]]"
  }
}
close $pitch
