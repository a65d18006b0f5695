# A database that cannot be read counts as a miss.

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  puts "FAIL database: CHECK_DB is not set or not readable"
  exit 2
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc report {ok item detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} { incr failures }
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

proc area_of {box} {
  expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}
}

# overlap area of two boxes given as {x_low y_low x_high y_high} in um
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
  expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# outline
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
set points [[$block getDieAreaPolygon] getPoints]
set vertices 0
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  set x [um [$point getX]]
  set y [um [$point getY]]
  if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
    set notch_x $x
    set notch_y $y
  }
  incr vertices
}
if {![info exists notch_x]} {
  report 0 outline "no notch: the die is not an L"
  exit 1
}
set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
set aspect [expr {$width / $height}]
set notch_width [expr {($width - $notch_x) / $width}]
set notch_height [expr {($height - $notch_y) / $height}]
report [expr {abs($aspect - 1.5) < 0.01 && abs($notch_width - 0.4) < 0.01 && abs($notch_height - 0.4) < 0.01}] \
  outline [format "%.2f x %.2f um box (%.3f:1), northeast notch %.0f%% x %.0f%%, L area %.0f um2" \
  $width $height $aspect [expr {100 * $notch_width}] [expr {100 * $notch_height}] $l_area]

# instances
set macros {}
set cells {}
set cell_area 0.0
set cell_count 0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [area_of [$inst getBBox]]}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + [area_of [$inst getBBox]]}]
    lappend cells $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + [area_of [$inst getBBox]]}]
    incr cell_count
    lappend cells $inst
  }
}

# utilization of the L
set utilization [expr {($cell_area + $tap_area + $macro_area) / $l_area}]
set limit $::env(REGION_DENSITY_LIMIT)
report [expr {$utilization <= $limit}] utilization [format \
  "%.1f%% of the L (%d cells %.0f, taps %.0f, macros %.0f um2; %.0f%% at the floorplan target, %.0f%% limit)" \
  [expr {100 * $utilization}] $cell_count $cell_area $tap_area $macro_area [expr {100 * $::env(FLOORPLAN_UTILIZATION)}] \
  [expr {100 * $limit}]]

# Placement density in each quarter of the three blocks of the L: the north
# arm, the corner block and the east arm. The free area is the row area,
# which the macros' halos and pin channels have already cut.
set blocks [list \
  "north arm" [list 0 $notch_y $notch_x $height] \
  "corner block" [list 0 0 $notch_x $notch_y] \
  "east arm" [list $notch_x 0 $width $notch_y]]
set regions {}
foreach {name box} $blocks {
  lassign $box x1 y1 x2 y2
  set xm [expr {($x1 + $x2) / 2}]
  set ym [expr {($y1 + $y2) / 2}]
  dict set regions "$name south-west" [list $x1 $y1 $xm $ym]
  dict set regions "$name south-east" [list $xm $y1 $x2 $ym]
  dict set regions "$name north-west" [list $x1 $ym $xm $y2]
  dict set regions "$name north-east" [list $xm $ym $x2 $y2]
}
set rows {}
foreach row [$block getRows] { lappend rows [box_um [$row getBBox]] }
set used {}
dict for {name box} $regions { dict set used $name 0.0 }
foreach inst $cells {
  set cell_box [box_um [$inst getBBox]]
  dict for {name box} $regions {
    set shared [overlap $cell_box $box]
    if {$shared > 0} { dict set used $name [expr {[dict get $used $name] + $shared}] }
  }
}
set worst 0.0
set worst_name ""
set misses {}
dict for {name box} $regions {
  set free 0.0
  foreach row $rows { set free [expr {$free + [overlap $row $box]}] }
  if {$free <= 0} continue
  set density [expr {[dict get $used $name] / $free}]
  if {$density > $worst} {
    set worst $density
    set worst_name $name
  }
  if {$density > $limit} { lappend misses [format "%s %.0f%%" $name [expr {100 * $density}]] }
}
report [expr {[llength $misses] == 0}] "region density" [format "worst %.1f%% (%s) of %d regions, limit %.0f%%%s" \
  [expr {100 * $worst}] $worst_name [dict size $regions] [expr {100 * $limit}] \
  [expr {[llength $misses] ? "; over: [join $misses {, }]" : ""}]]

# macro halos and pin channels
set halo $::env(MACRO_HALO)
set channel_min $::env(MACRO_CHANNEL_MIN)
set intruders 0
set example ""
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set keepout [list [expr {$x1 - $halo + 0.001}] [expr {$y1 - $halo + 0.001}] \
    [expr {$x2 + $halo - 0.001}] [expr {$y2 + $halo - 0.001}]]
  foreach cell $cells {
    if {[overlap [box_um [$cell getBBox]] $keepout] > 0} {
      incr intruders
      set example "[$cell getName] by [$inst getName]"
    }
  }
}
report [expr {$intruders == 0}] "macro halos" [format "%d cells within %.1f um of a macro%s" $intruders $halo \
  [expr {$intruders ? " (e.g. $example)" : ""}]]

set narrow {}
set flush_misses {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  if {abs($y2 - $height) > 0.001 && abs($y1) > 0.001} {
    lappend flush_misses [$inst getName]
  }
  foreach other $macros {
    lassign [box_um [$other getBBox]] ox1 oy1 ox2 oy2
    set gap [expr {$ox1 - $x2}]
    if {$gap > 0.001 && $gap < $channel_min && min($y2, $oy2) > max($y1, $oy1)} {
      lappend narrow [format "%s to %s %.2f um" [$inst getName] [$other getName] $gap]
    }
  }
}
report [expr {[llength $narrow] == 0 && [llength $flush_misses] == 0}] "macro channels" [format \
  "channels between facing banks at least %.1f um, every macro flush with the north or south edge%s" \
  $channel_min [expr {[llength $narrow] + [llength $flush_misses] ? ": [join [concat $narrow $flush_misses] {, }]" : ""}]]

# Orientation: only R0, MY, MX and R180, and the pin edge must face a channel
# or open rows, with clk at the end away from the die edge.
set orientation_misses {}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  if {$orient ni {R0 MY MX R180}} {
    lappend orientation_misses "$name $orient"
    continue
  }
  lassign [box_um [[$inst findITerm clk] getBBox]] cx1 cy1 cx2 cy2
  set pins_west [expr {abs($cx1 - $x1) < abs($cx2 - $x2)}]
  set clk_north [expr {($cy1 + $cy2) / 2 > ($y1 + $y2) / 2}]
  if {abs($y2 - $height) < 0.001 && $clk_north} {
    lappend orientation_misses "$name $orient: clk at the die edge"
  }
  if {abs($y1) < 0.001 && !$clk_north} {
    lappend orientation_misses "$name $orient: clk at the die edge"
  }
  set edge [expr {$pins_west ? $x1 : $x2}]
  if {$edge < 0.001 || abs($edge - $width) < 0.001} {
    lappend orientation_misses "$name $orient: pins against the die edge"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box_um [$other getBBox]] ox1 oy1 ox2 oy2
    if {min($y2, $oy2) <= max($y1, $oy1)} continue
    set gap [expr {$pins_west ? $x1 - $ox2 : $ox1 - $x2}]
    if {$gap > -0.001 && $gap < $channel_min} {
      lappend orientation_misses [format "%s %s: pins face %s at %.2f um" $name $orient [$other getName] $gap]
    }
  }
}
report [expr {[llength $orientation_misses] == 0}] "macro orientation" [format \
  "%d macros in R0, MY, MX or R180 with pins on a channel and clk at its open end%s" [llength $macros] \
  [expr {[llength $orientation_misses] ? ": [join $orientation_misses {; }]" : ""}]]

# pin sides by interface
proc pin_side {x1 y1 x2 y2} {
  global width height notch_x notch_y
  if {$x1 < 0.001} { return west }
  if {$y1 < 0.001} { return south }
  if {abs($x2 - $width) < 0.001} { return east }
  if {abs($y2 - $height) < 0.001} { return north }
  if {abs($x2 - $notch_x) < 0.001 && $y1 >= $notch_y} { return notch }
  if {abs($y2 - $notch_y) < 0.001 && $x1 >= $notch_x} { return notch }
  return inside
}
set expected {
  dfe_* notch cap_clk notch cap_rst_n notch
  res_* south axi_* south irq south core_clk south cfg_clk south core_rst_n south cfg_rst_n south
  scan_* west test_* west
}
set pin_misses {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want ""
  foreach {pattern side} $expected {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    lappend pin_misses "$name unplaced"
    continue
  }
  set side [pin_side {*}[box_um [lindex [$pin getBoxes] 0]]]
  if {$want eq "" || $side ne $want} {
    lappend pin_misses "$name on $side, wanted [expr {$want eq {} ? {no rule} : $want}]"
  }
  incr pin_count
}
report [expr {[llength $pin_misses] == 0}] "pin sides" [format "%d pins: DFE on the notch, result, AXI, clocks and resets south, test west%s" \
  $pin_count [expr {[llength $pin_misses] ? "; [join [lrange $pin_misses 0 9] {, }]" : ""}]]

# routing layers
set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layer_misses {}
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
  lappend layer_misses "flow routes $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
if {[[$tech findLayer $::env(MIN_CLK_ROUTING_LAYER)] getRoutingLevel] < 5} {
  lappend layer_misses "clocks from $::env(MIN_CLK_ROUTING_LAYER)"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $lowest || $level > $highest} {
        lappend layer_misses "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
report [expr {[llength $layer_misses] == 0}] "routing layers" [format \
  "signals %s to %s, clocks from %s, pins within%s" $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER) \
  $::env(MIN_CLK_ROUTING_LAYER) [expr {[llength $layer_misses] ? ": [join $layer_misses {, }]" : ""}]]

# scan chains
proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)\w*_ASAP7} [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# the first clock net above a flop that no buffer, inverter or clock gate drives
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return [$net getName] }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
}

# scan inputs and data inputs that a net reaches through buffers and inverters
proc reached {net pin} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq $pin} {
      lappend found $inst
    } elseif {[is_buffer $inst]} {
      lappend found {*}[reached [[$inst findITerm Y] getNet] $pin]
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      if {[reaches_port [[[$iterm getInst] findITerm Y] getNet] $port]} { return 1 }
    }
  }
  return 0
}

set scan_flops {}
set plain_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[is_scan_flop $inst]} {
    dict set scan_flops $inst [clock_domain $inst]
  } elseif {[regexp {^DFF} $master]} {
    set clock [[$inst findITerm CLK] getNet]
    set raw [expr {[llength [$clock getBTerms]] > 0}]
    set asynchronous [expr {[$inst findITerm RESETN] ne "NULL"}]
    if {!$raw && !$asynchronous} { incr plain_flops }
  }
}

# first stages: scan flops fed from a flop of an unrelated domain
# cfg_clk and core_clk are timed together as a synchronous pair, so a core
# flop loaded straight from a cfg register (u_pcs1/scan_threshold) is no
# synchronizer stage.
proc timing_group {domain} {
  expr {$domain eq "cfg_root" ? "core_root" : $domain}
}

set first_stages {}
dict for {inst domain} $scan_flops {
  foreach next [reached [[$inst findITerm QN] getNet] D] {
    if {[timing_group [dict get $scan_flops $next]] ne [timing_group $domain]} { dict set first_stages $next 1 }
  }
}

set chain_count $::env(SCAN_CHAINS)
set seen {}
set chain_misses {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    lappend chain_misses "no scan_in\[$chain\]"
    continue
  }
  set members {}
  set domains {}
  set net [$bterm getNet]
  while {1} {
    set next [reached $net SI]
    if {[llength $next] != 1} {
      if {[llength $next] > 1} { lappend chain_misses "chain $chain forks after [llength $members] flops" }
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $seen $inst]} {
      lappend chain_misses "chain $chain meets [$inst getName] twice"
      break
    }
    dict set seen $inst $chain
    lappend members $inst
    dict set domains [dict get $scan_flops $inst] 1
    set net [[$inst findITerm QN] getNet]
  }
  if {![reaches_port $net "scan_out\[$chain\]"]} {
    lappend chain_misses "chain $chain does not end on scan_out\[$chain\]"
  }
  if {[dict size $domains] != 1} {
    lappend chain_misses "chain $chain crosses [join [dict keys $domains] {, }]"
  }
  if {[llength $members] && [dict exists $first_stages [lindex $members end]]} {
    lappend chain_misses "chain $chain ends on first stage [[lindex $members end] getName]"
  }
  foreach inst $members {
    if {[dict exists $first_stages $inst]} {
      set loads [reached [[$inst findITerm QN] getNet] SI]
      set stages [reached [[$inst findITerm QN] getNet] D]
      if {[llength $loads] && [lindex $loads 0] ni $stages} {
        lappend chain_misses "first stage [$inst getName] shifts into another flop than its second stage"
      }
    }
  }
  dict lappend lengths [lindex [dict keys $domains] 0] [llength $members]
}
set unchained [expr {[dict size $scan_flops] - [dict size $seen]}]
if {$unchained} { lappend chain_misses "$unchained scan flops outside the chains" }
if {$plain_flops} { lappend chain_misses "$plain_flops flops without scan outside the clock controllers and reset synchronizers" }
set summary {}
dict for {domain counts} $lengths {
  set low [tcl::mathfunc::min {*}$counts]
  set high [tcl::mathfunc::max {*}$counts]
  if {$high - $low > max(1, round(0.01 * $high))} {
    lappend chain_misses "$domain chains unbalanced, $low to $high"
  }
  lappend summary "$domain [llength $counts] x $low-$high"
}
report [expr {[llength $chain_misses] == 0}] "scan chains" [format "%d chains, %s%s" $chain_count \
  [join $summary {, }] [expr {[llength $chain_misses] ? "; [join [lrange $chain_misses 0 5] {; }]" : ""}]]

puts "check_floorplan: [file tail $::env(CHECK_DB)], $failures misses"
exit [expr {$failures ? 1 : 0}]
