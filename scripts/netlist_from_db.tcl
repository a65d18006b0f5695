read_db $::env(NETLIST_DB)

# fill, tap and decap cells carry no signal and have no model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} { lappend physical [$master getName] }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
