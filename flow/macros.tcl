set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)

# find the banks by master and index
set snapshot_banks {}
set pcs_banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128" && [regexp {bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set snapshot_banks $index [$inst getName]
  } elseif {$master eq "fakeram_256x64" && [regexp {u_pcs(\d)} [$inst getName] -> index]} {
    dict set pcs_banks $index [$inst getName]
  }
}
if {[dict size $snapshot_banks] != 8 || [dict size $pcs_banks] != 2} {
  utl::error FLW 1 "expected 8 snapshot and 2 PCS banks, found [dict keys $snapshot_banks] and [dict keys $pcs_banks]"
}
set bank_width 16.72
set bank_height 84.0

# The rows stop a row inside the die, so the banks are placed through the
# database: place_macro keeps them within the rows.
proc place_bank {name orient x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Banks 0 to 3 hang from the north edge at the west end, in two facing pairs
# (R180 then MX), so clk and control sit at the south end of each channel.
set x 0.0
foreach index {0 1 2 3} orient {R180 MX R180 MX} gap [list $channel 0 $channel 0] {
  place_bank [dict get $snapshot_banks $index] $orient $x [expr {$height - $bank_height}]
  set x [expr {$x + $bank_width + $gap}]
}

# Banks 4 to 7 stand on the south edge at the east end, in two facing pairs
# (MY then R0), with clk and control at the north end of each channel.
set x [expr {$width - 4 * $bank_width - 2 * $channel}]
foreach index {4 5 6 7} orient {MY R0 MY R0} gap [list $channel 0 $channel 0] {
  place_bank [dict get $snapshot_banks $index] $orient $x 0
  set x [expr {$x + $bank_width + $gap}]
}

# The PCS banks stand back to back on the south edge, pins facing their own
# channel's logic, clk at the north end.
set x [expr {0.3 * $width - $bank_width}]
foreach index {0 1} orient {R0 MY} {
  place_bank [dict get $pcs_banks $index] $orient $x 0
  set x [expr {$x + $bank_width}]
}
