set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# areas from the netlist
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr flop_count
  }
}

# SDFHx1 is 0.0729 um2 larger than DFFHQNx1, and taps take about 0.3%
set scan_area [expr {$flop_count * 0.0729}]
set tap_area [expr {0.003 * ($cell_area + $scan_area)}]
set used_area [expr {$cell_area + $scan_area + $tap_area + $macro_area}]

# The outline was fixed at RTL freeze from release 1.0's synthesized area
# (74 rows of 2.7 um, the width 1.5 times that, so the notch edges fall on
# rows and sites). It stays so for later releases, whose macros, pins and
# tracks keep release 1.0's places, whatever their own area would give.
set height 199.80
set width [expr {1.5 * $height}]
set notch_x [expr {0.6 * $width}]
set notch_y [expr {0.6 * $height}]

puts [format "floorplan: cells %.0f um2 (%d flops), scan %.0f, taps %.0f, macros %.0f" \
  $cell_area $flop_count $scan_area $tap_area $macro_area]
puts [format "floorplan: box %.2f x %.2f um, notch %.2f x %.2f um, L area %.0f um2, utilization %.1f%%" \
  $width $height [expr {$width - $notch_x}] [expr {$height - $notch_y}] \
  [expr {0.84 * $width * $height}] [expr {100.0 * $used_area / (0.84 * $width * $height)}]]

set outline [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set ::env(DIE_AREA) $outline

# The rows stop one row height inside the outline, so the rails at the core's
# edges lie inside the die and take their vias.
set margin 0.27
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] $margin \
  [expr {$width - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$height - $margin}] $margin [expr {$height - $margin}]]
