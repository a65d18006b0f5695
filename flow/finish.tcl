# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis of the final report (PSM-0021). They take the extraction rules'
# values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The notch of the L is held by obstructions that the database reserves for
# the die polygon. The flow deletes every obstruction before it writes the
# DEF and stops at those, so they are passed over.
rename odb::dbObstruction_destroy odb::dbObstruction_destroy_all
proc odb::dbObstruction_destroy {obstruction} {
  if {[$obstruction isSystemReserved]} return
  odb::dbObstruction_destroy_all $obstruction
}
