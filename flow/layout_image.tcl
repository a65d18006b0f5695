# picture of a database for the run records: cells, macros and pins, no grid
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true

save_image -width 480 -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  $::env(IMAGE_FILE)
