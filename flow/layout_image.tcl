# picture of a database for the run records: cells, macros and pins, no grid
# (IMAGE_ROUTED set: the signal and clock wires on M2 to M7 instead)
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Instances/StdCells/*" visible true

if {[info exists ::env(IMAGE_ROUTED)]} {
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  set width 960
} else {
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Layers/M1" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  set width 480
}

save_image -width $width -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  $::env(IMAGE_FILE)
