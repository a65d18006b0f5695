# picture of the ECO's database with the cells that it added highlighted
# (ECO_REPORT, lines "  added NAME"); cells and macros only, no wires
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
gui::set_display_controls "Layers/M1" visible true

set file [open $::env(ECO_REPORT)]
set marked 0
foreach line [split [read $file] "\n"] {
  if {[regexp {^  added (\S+)$} $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco image: $name is not in the database" }
    gui::highlight_inst $name 0
    incr marked
  }
}
close $file
if {$marked == 0} { error "eco image: no added cell in $::env(ECO_REPORT)" }
puts "eco image: $marked cells marked"

save_image -width 960 -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  $::env(IMAGE_FILE)
