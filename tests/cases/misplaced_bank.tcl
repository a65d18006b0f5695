# Bank 0 turned to R0, which puts its pins against the west die edge and its
# clk at the north edge, and dfe_valid moved from the notch to the west edge.
read_db $::env(CASE_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {bank\\?\[0\\?\]} [$inst getName]]} {
    set origin [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [lindex $origin 0] [lindex $origin 1]
    $inst setPlacementStatus FIRM
  }
}

place_pin -pin_name dfe_valid -layer M4 -location {0 20} -pin_size {0.192 0.024} -force_to_die_boundary
write_db $::env(CASE_OUT)
