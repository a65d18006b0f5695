# The ECO's two incremental routing passes on a routed database, without
# edits and with nothing to route, around one pin. The nets whose pins come
# within WINDOW_HALO um (default 30) of WINDOW_PIN keep their wires, held as
# the ECO holds them (fixed_copy of ECO_ROUTE_SCRIPT); every other net loses
# its wire and guides, so that the passes only set up their tiles, except one
# net outside the window that keeps its guides, since the router refuses a
# design without guides (DRT-0626). A stop of
# the router (DRT-1231 on a held pin) ends the session with an error.
# WINDOW_DB is read, never written.
read_db $::env(WINDOW_DB)
set_thread_count $::env(NUM_CORES)
source $::env(ECO_ROUTE_SCRIPT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {[info exists ::env(WINDOW_HALO)] ? $::env(WINDOW_HALO) : 30}]

set pin $::env(WINDOW_PIN)
set slash [string last / $pin]
set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
if {$inst eq "NULL"} { error "window: no instance for $pin" }
set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "window: $pin has no net" }
set box [$iterm getBBox]
set margin [expr {round($halo * $dbu)}]
set left [expr {[$box xMin] - $margin}]
set bottom [expr {[$box yMin] - $margin}]
set right [expr {[$box xMax] + $margin}]
set top [expr {[$box yMax] + $margin}]
puts "window: $pin ([[$iterm getNet] getName]) at [$box xMin] [$box yMin] [$box xMax] [$box yMax], window $left $bottom $right $top"

remove_fillers

# wires of the nets with pins in the window held, the rest dropped
set held 0
set dropped 0
set routed ""
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net clearGuides
    continue
  }
  set extent [$net getTermBBox]
  if {[$extent xMax] < $left || [$extent xMin] > $right || [$extent yMax] < $bottom || [$extent yMin] > $top} {
    odb::dbWire_destroy $wire
    if {$routed eq "" && [llength [$net getGuides]] > 0} {
      set routed [$net getName]
    } else {
      $net clearGuides
    }
    incr dropped
    continue
  }
  set copy [fixed_copy $wire]
  odb::dbWire_destroy $wire
  $copy attach $net
  $net clearGuides
  incr held
}
if {$routed eq ""} { error "window: no net outside the window has guides" }
puts "window: $held wires held, $dropped dropped, $routed routed again outside the window"

# the ECO's passes, as in eco_route
detailed_route -verbose 1 -single_step_dr
drt::step_dr 21 0 3 8 0 8 0.95 3 1
puts "window: first pass done, [drt::detailed_route_num_drvs] violations"
drt::step_dr 21 -10 3 8 8 8 0.95 3 1
puts "window: second pass done, [drt::detailed_route_num_drvs] violations"
