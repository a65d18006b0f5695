# Runs under the flow's environment on VT_DB and exits 1 when SLVT cells pass
# VT_LIMIT percent (default 32) of the cells, or when it counts none.
read_db $::env(VT_DB)
set limit 32
if {[info exists ::env(VT_LIMIT)]} {
  set limit $::env(VT_LIMIT)
}

# physical cells (taps, fill, decap) carry no function and are not counted
array set count {L 0 R 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} continue
  incr count($flavor)
  incr cells
}
if {!$cells} {
  puts "FAIL vt_share: no standard cell found"
  exit 1
}

foreach flavor {L R SL} {
  puts [format "%-4s %7d cells  %5.1f%%" ${flavor}VT $count($flavor) [expr {100.0 * $count($flavor) / $cells}]]
}
set share [expr {100.0 * $count(SL) / $cells}]
if {$share > $limit} {
  puts [format "FAIL vt_share: SLVT %.1f%% of %d cells, over %s%%" $share $cells $limit]
  exit 1
}
puts [format "vt_share: SLVT %.1f%% of %d cells, within %s%%" $share $cells $limit]
