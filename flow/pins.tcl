set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)

# the notch's inner corner is the outline vertex inside its bounding box
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  set x [$point getX]
  set y [$point getY]
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch_x [expr {$x / double($dbu)}]
    set notch_y [expr {$y / double($dbu)}]
  }
}
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# macro spans along the south and west edges
set south_blocked {}
set west_top $height
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] == 0} {
    lappend south_blocked [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box xMax] / double($dbu) + $halo}]]
  }
  if {[$box xMin] == 0} {
    set west_top [expr {min($west_top, [$box yMin] / double($dbu) - $halo)}]
  }
}
set south_blocked [lsort -real -index 0 $south_blocked]

# free spans of the south edge, west to east
set south_free {}
set start 0.0
foreach span $south_blocked {
  lassign $span low high
  if {$low > $start} { lappend south_free [list $start $low] }
  set start [expr {max($start, $high)}]
}
if {$start < $width} { lappend south_free [list $start $width] }

# Spread a group evenly over a stretch of one edge, named by the way it
# faces, at the given coordinate. Horizontal edges take M5 pins, vertical
# edges M4, on a pitch of whole tracks (0.048 um, offset 0.012 um on both
# layers), each pin 0.192 um long and touching the edge from inside.
proc place_group {pins edge from to fixed} {
  set count [llength $pins]
  set pitch [expr {0.048 * floor(min(1.152, abs($to - $from) / ($count + 1)) / 0.048)}]
  if {$pitch < 0.096} {
    utl::error FLW 2 "$count pins do not fit on the $edge edge between $from and $to"
  }
  set step [expr {$to > $from ? $pitch : -$pitch}]
  set middle [expr {($from + $to) / 2.0}]
  set start [expr {$middle - $step * ($count - 1) / 2.0}]
  set position [expr {0.012 + 0.048 * round(($start - 0.012) / 0.048)}]
  set inset [expr {$edge in {south west} ? 0.096 : -0.096}]
  foreach pin $pins {
    if {$edge in {south north}} {
      place_pin -pin_name $pin -layer M5 -location [list $position [expr {$fixed + $inset}]] -pin_size {0.024 0.192}
    } else {
      place_pin -pin_name $pin -layer M4 -location [list [expr {$fixed + $inset}] $position] -pin_size {0.192 0.024}
    }
    set position [expr {$position + $step}]
  }
}

proc bus {name high} {
  set bits {}
  for {set bit $high} {$bit >= 0} {incr bit -1} { lappend bits "$name\[$bit\]" }
  return $bits
}

# DFE samples: I up the notch's west edge, Q east along its south edge, the
# cap clock and reset at the inner corner
set corner_span 24.0
place_group [concat cap_clk [bus dfe_i 11]] east [expr {$notch_y + 1.0}] [expr {$notch_y + $corner_span}] $notch_x
place_group [concat cap_rst_n dfe_valid [bus dfe_q 11]] north [expr {$notch_x + 1.0}] \
  [expr {$notch_x + $corner_span}] $notch_y

# register bus in the first free span of the south edge
set axi_pins [concat [bus axi_awaddr 11] axi_awvalid axi_awready [bus axi_wdata 31] [bus axi_wstrb 3] \
  axi_wvalid axi_wready [bus axi_bresp 1] axi_bvalid axi_bready [bus axi_araddr 11] axi_arvalid \
  axi_arready [bus axi_rdata 31] [bus axi_rresp 1] axi_rvalid axi_rready irq cfg_rst_n cfg_clk]
lassign [lindex $south_free 0] from to
place_group $axi_pins south $from $to 0

# result stream, core clock and reset in the span east of the PCS banks
set result_pins [concat core_clk core_rst_n res_valid res_ready [bus res_data 63]]
lassign [lindex $south_free 1] from to
place_group $result_pins south $from $to 0

# test pins on the west edge below the north banks, each chain's ends side by side
set test_pins {scan_clk scan_en test_mode test_burst_len}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_group $test_pins west 0 $west_top 0

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 3 "pin [$bterm getName] has no place"
  }
}
