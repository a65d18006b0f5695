# Copies every wire of COPY_DB as the ECO holds it (fixed_copy of
# ECO_ROUTE_SCRIPT) and compares the copy with the wire, item by item. Exits 1
# when a copy differs in anything but the extension of square cuts that share
# their point with another piece on a gcell line, when such a cut keeps its
# extension 0 (DRT-1231 in the ECO, run record "Held pin without access point
# in the routed ECO"), or when no wire is read.
suppress_message ODB 62
read_db $::env(COPY_DB)
source $::env(ECO_ROUTE_SCRIPT)
set block [ord::get_db_block]
set decoder [odb::dbWireDecoder]

proc wire_items {decoder wire} {
  $decoder begin $wire
  set items {}
  set layer ""
  set op [$decoder next]
  while {$op != $odb::dbWireDecoder_END_DECODE} {
    switch $op {
      0 - 2 - 3 { set layer [[$decoder getLayer] getName]; lappend items [list $op $layer] }
      1 { set layer [[$decoder getLayer] getName]; lappend items [list $op $layer [$decoder getJunctionValue]] }
      4 { lappend items [list point $layer {*}[$decoder getPoint]] }
      5 { lappend items [list point $layer {*}[$decoder getPoint_ext]] }
      6 { lappend items [list via [[$decoder getVia] getName]] }
      7 { lappend items [list via [[$decoder getTechVia] getName]] }
      default { lappend items [list $op] }
    }
    if {$op == 6 || $op == 7} {
      set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
    }
    set op [$decoder next]
  }
  return $items
}

# gcell lines
set grid [$block getGCellGrid]
set lines {}
foreach x [$grid getGridX] { dict set lines "x $x" 1 }
foreach y [$grid getGridY] { dict set lines "y $y" 1 }

set wires 0
set cuts 0
set freed 0
set failures 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} continue
  incr wires
  set original [wire_items $decoder $wire]
  set copy [fixed_copy $wire]
  set copied [wire_items $decoder $copy]
  odb::dbWire_destroy $copy

  # square cuts shared with another point of their layer, on a gcell line
  set seen {}
  foreach item $original {
    if {[lindex $item 0] eq "point"} { dict incr seen [lrange $item 1 3] }
  }
  set line_cuts {}
  foreach item $original {
    lassign $item kind layer x y extension
    if {$kind eq "point" && $extension eq "0" && [dict get $seen [list $layer $x $y]] > 1
        && ([dict exists $lines "x $x"] || [dict exists $lines "y $y"])} {
      dict set line_cuts [list $layer $x $y] 1
    }
  }

  if {[llength $original] != [llength $copied]} {
    puts "FAIL eco_copy_check: [$net getName] has [llength $original] items, its copy [llength $copied]"
    incr failures
    continue
  }
  foreach item $original other $copied {
    if {$item eq $other} {
      if {[lindex $item 0] eq "point" && [dict exists $line_cuts [lrange $item 1 3]] && [lindex $item 4] eq "0"} {
        puts "FAIL eco_copy_check: [$net getName] keeps the square cut [lrange $item 1 3] on a gcell line"
        incr failures
        incr cuts
      }
      continue
    }
    if {[lindex $item 0] eq "point" && [lrange $item 0 3] eq $other && [lindex $item 4] eq "0"
        && [dict exists $line_cuts [lrange $item 1 3]]} {
      incr cuts
      incr freed
      puts "eco_copy_check: [$net getName] cut [lrange $item 1 3] takes the default extension"
      continue
    }
    puts "FAIL eco_copy_check: [$net getName] copy differs: {$item} against {$other}"
    incr failures
  }
}

if {$wires == 0} {
  puts "FAIL eco_copy_check: no wire in $::env(COPY_DB)"
  exit 1
}
puts "eco_copy_check: $wires wires copied, $cuts square cuts on gcell lines, $freed of them with the default extension in the copy"
if {$failures > 0} {
  puts "FAIL eco_copy_check: $failures differences"
  exit 1
}
puts "PASS eco_copy_check"
