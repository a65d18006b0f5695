# Bank 5 turned by 90 degrees and one cell cut off its supply, in a copy of
# the globally placed design.
read_db $::env(CASE_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {bank\\?\[5\\?\]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
  }
}

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
write_db $::env(CASE_OUT)
