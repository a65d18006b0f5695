source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {what} {
  global failures
  puts "FAIL $what"
  incr failures
}

# every constraint names something
utl::teeStringBegin
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  fail "sdc: $message"
}
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {(WARNING|ERROR) STA-} $line]} {
    fail "sdc: $line"
  }
}

# Every endpoint is constrained, every register clocked, no loop. Inputs
# that the constraints bound by set_max_delay alone need no input delay, and
# registers behind a clock controller's OR gate see a functional and a scan
# clock, of which case analysis leaves one. OpenSTA counts an endpoint that
# only such an input reaches (the first stage of a reset synchronizer) as
# unconstrained, so that one passes when a set_max_delay path reaches it.
proc bounded_by_async_input {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { return 0 }
  sta::redirect_string_begin
  report_checks -to $pin -path_delay max
  set report [sta::redirect_string_end]
  if {![regexp {Startpoint: (\S+) \(input port\)} $report -> start]} { return 0 }
  return [expr {$start in $::env(CHECK_ASYNC_INPUTS) && [string match "*max_delay*" $report]}]
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -no_input_delay -no_output_delay
set setup_log [string trim [sta::redirect_string_end]]
set heading ""
foreach line [split $setup_log "\n"] {
  if {[string match Warning* $line]} {
    set heading $line
    continue
  }
  set name [string trim $line]
  if {[string match "*input ports missing*" $heading] && $name in $::env(CHECK_ASYNC_INPUTS)} continue
  if {[string match "*unconstrained endpoints*" $heading] && [bounded_by_async_input $name]} continue
  fail "check_setup: $heading $name"
}

# OpenSTA's own check passes an output that lost its delay, so each output
# must end a timed path
foreach port [all_outputs] {
  sta::redirect_string_begin
  report_checks -to $port -path_delay min_max -format end
  if {[string match "*No paths found*" [sta::redirect_string_end]]} {
    fail "check_setup: unconstrained output [get_full_name $port]"
  }
}

# macros lie inside the outline, on the grid, apart, in an allowed orientation
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline [list [$point getX] [$point getY]]
}

proc inside_outline {x y} {
  global outline
  set crossings 0
  set count [llength $outline]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $outline $index] x1 y1
    lassign [lindex $outline [expr {($index + 1) % $count}]] x2 y2
    if {$x1 == $x2 && $x1 > $x && ($y1 > $y) != ($y2 > $y)} {
      incr crossings
    }
  }
  return [expr {$crossings % 2}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name is turned [$inst getOrient]"
  }
  foreach x [list [expr {[$box xMin] + 1}] [expr {[$box xMax] - 1}]] {
    foreach y [list [expr {[$box yMin] + 1}] [expr {[$box yMax] - 1}]] {
      if {![inside_outline $x $y]} {
        fail "macro $name reaches outside the outline"
      }
    }
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# every supply pin is on its net, and each supply net forms one grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a [$iterm getSigType] net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "grid $net: $message"
  }
}

puts "check_setup: [file tail $::env(CHECK_SDC)] on [file tail $::env(CHECK_DB)], $failures failures"
if {$failures} {
  exit 1
}
