# picture of the routed block for the README: macros and the standard cells coloured by unit
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# unit colours
# The GUI has eight highlight groups, and they blend with what is under them,
# so every unit is drawn as shapes on a routing layer of its own, and the
# layer takes the unit's colour. There are ten routing layers, so both
# channels of a unit share a colour.
set units {
  other  M1  #6e6e6e "top level: clock tree, hold and port buffers"
  snap   M2  #e8c547 "u_snap: snapshot store"
  front  M3  #f28c28 "u_front: capture front"
  fifo   M4  #d9434b "u_fifo: capture FIFO"
  replay M5  #3d8fe0 "u_replay0/1: replay channels"
  corr   M6  #4caf50 "u_corr0/1: correlators"
  pcs    M7  #a371f7 "u_pcs0/1: partial correlation"
  sched  M8  #f06fb0 "u_sched: scheduler"
  regs   M9  #35c8d8 "u_regs: registers"
  result Pad #c7d36a "u_result: result stream"
}

# majority unit of each tile, by cell area
# A tile is six pixels of the picture, so that the stripes of channel 1
# come out even.
set width 800
set tile [expr {round(6.0 * [$die xMax] / $width)}]
array set area {}
array set centroid {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  if {![regexp {^u_(snap|front|fifo|replay[01]|corr[01]|pcs[01]|sched|regs|result)/} [$inst getName] -> unit]} {
    set unit other
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set cell_area [expr {[$box getDX] * [$box getDY]}]
  dict incr area([expr {$x / $tile}],[expr {$y / $tile}]) $unit $cell_area
  if {![info exists centroid($unit)]} {
    set centroid($unit) {0 0 0}
  }
  lassign $centroid($unit) sum_x sum_y sum_area
  set centroid($unit) [list [expr {$sum_x + $x * $cell_area}] [expr {$sum_y + $y * $cell_area}] \
    [expr {$sum_area + $cell_area}]]
}

set map_net [odb::dbNet_create $block unit_map]
$map_net setSpecial
$map_net setSigType ANALOG
set map_wire [odb::dbSWire_create $map_net ROUTED]
foreach {class layer color text} $units {
  set layer_of($class) [$tech findLayer $layer]
}

# tiles, merged into runs along each row
set owner {}
foreach key [array names area] {
  set best_unit ""
  set best_area 0
  dict for {unit cell_area} $area($key) {
    if {$cell_area > $best_area} {
      set best_unit $unit
      set best_area $cell_area
    }
  }
  lassign [split $key ,] column row
  lappend owner [list $row $column $best_unit]
  lappend tiles_of($best_unit) [list $column $row]
}
# Channel 1 tiles leave a gap above each row, so that both channels of a unit
# keep their colour and channel 1 reads as striped.
set gap [expr {$tile / 3}]
proc add_run {run} {
  global map_wire layer_of tile gap
  lassign $run row first last unit
  set top [expr {($row + 1) * $tile - ([string match *1 $unit] ? $gap : 0)}]
  odb::dbSBox_create $map_wire $layer_of([string trimright $unit 01]) [expr {$first * $tile}] \
    [expr {$row * $tile}] [expr {($last + 1) * $tile}] $top STRIPE
}

set run {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $owner]] {
  lassign $entry row column unit
  if {$run ne "" && [lindex $run 0] == $row && [lindex $run 2] == $column - 1 && [lindex $run 3] eq $unit} {
    lset run 2 $column
    continue
  }
  if {$run ne ""} {
    add_run $run
  }
  set run [list $row $column $column $unit]
}
add_run $run

# unit map and macro outlines only
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Analog" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Labels" visible true
foreach {class layer color text} $units {
  gui::set_display_controls "Layers/$layer" color $color
}

# unit labels where the unit holds most tiles around, nearest its centroid
# A unit spread over several places (u_snap) can have its centroid on
# another unit, so the label goes to the densest part of its own tiles.
set reach 4
foreach unit [array names tiles_of] {
  if {$unit eq "other"} {
    continue
  }
  foreach position $tiles_of($unit) {
    set own($position) 1
  }
  lassign $centroid($unit) sum_x sum_y sum_area
  set center_x [expr {$sum_x / $sum_area / $tile}]
  set center_y [expr {$sum_y / $sum_area / $tile}]
  set best_count 0
  set best_distance inf
  foreach position $tiles_of($unit) {
    lassign $position column row
    set count 0
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
      for {set dy -1} {$dy <= 1} {incr dy} {
        incr count [info exists own([list [expr {$column + $dx}] [expr {$row + $dy}]])]
      }
    }
    set distance [expr {hypot($column + 0.5 - $center_x, $row + 0.5 - $center_y)}]
    if {$count > $best_count || ($count == $best_count && $distance < $best_distance)} {
      set best_count $count
      set best_distance $distance
      set label_x [expr {($column + 0.5) * $tile / double($dbu)}]
      set label_y [expr {($row + 0.5) * $tile / double($dbu)}]
    }
  }
  array unset own
  set label_y [expr {min(max($label_y, 2.5), [$die yMax] / double($dbu) - 2.5)}]
  add_label -position [list $label_x $label_y] -color black -size 10 u_$unit
}

# macro labels
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[regexp {bank\\?\[([0-9]+)} [$inst getName] -> bank]} {
    set text "bank $bank"
  } elseif {[regexp {^u_(pcs[01])/} [$inst getName] -> unit]} {
    set text $unit
  }
  add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] -color white -size 8 $text
}

# legend in the notch
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch $box
  }
}
if {$notch eq ""} {
  error "no placement blockage in the northeast corner to hold the legend"
}
set legend_x [expr {[$notch xMin] / double($dbu) + 4.0}]
set legend_y [expr {[$notch yMax] / double($dbu) - 4.3}]
add_label -position [list $legend_x $legend_y] -anchor "left center" -color white -size 9 \
  [format "Units, %.2f um tiles by majority of cell area" [expr {$tile / double($dbu)}]]
proc legend_swatch {layer y rows} {
  global map_wire legend_x dbu
  set pitch [expr {4.0 / $rows}]
  for {set row 0} {$row < $rows} {incr row} {
    set bottom [expr {$y - 2.0 + $row * $pitch}]
    set top [expr {$bottom + ($rows > 1 ? 0.65 : 1.0) * $pitch}]
    odb::dbSBox_create $map_wire $layer [expr {round($legend_x * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round(($legend_x + 4.0) * $dbu)}] [expr {round($top * $dbu)}] STRIPE
  }
}
foreach {class layer color text} $units {
  set legend_y [expr {$legend_y - 6.4}]
  legend_swatch $layer_of($class) $legend_y 1
  add_label -position [list [expr {$legend_x + 6.5}] $legend_y] -anchor "left center" -color white -size 9 $text
}
set legend_y [expr {$legend_y - 6.4}]
legend_swatch $layer_of(corr) $legend_y 2
add_label -position [list [expr {$legend_x + 6.5}] $legend_y] -anchor "left center" -color white -size 9 \
  "striped: u_replay1, u_corr1, u_pcs1"

file delete $::env(IMAGE_FILE)
save_image -width $width -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  $::env(IMAGE_FILE)
if {![file exists $::env(IMAGE_FILE)]} {
  error "no picture written to $::env(IMAGE_FILE)"
}
