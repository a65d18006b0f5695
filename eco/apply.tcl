# Functional patch on the routed database of release 1.0, from the plan of
# eco/cone_diff.py. New cells are placed next to the logic that they join,
# with every cell of the start database locked, and only the nets whose pins
# changed are routed again (flow/eco_route.tcl).
package require json
set eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
read_sdc $::env(ECO_SDC)
set_thread_count $::env(NUM_CORES)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $eco_dir/../flow/eco_route.tcl
eco_snapshot

set file [open $::env(ECO_PLAN)]
set plan [json::json2dict [read $file]]
close $file
set report [open $::env(ECO_REPORT) w]

# every placed cell is held while the new ones are legalized
remove_fillers
set start_names {}
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set held $inst [$inst getLocation]
  }
}
source $eco_dir/../flow/fastroute.tcl
global_route -start_incremental

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} { error "eco: no master $name" }
  return $found
}

proc instance {name} {
  set found [[ord::get_db_block] findInst $name]
  if {$found eq "NULL"} { error "eco: no instance $name in the start database" }
  return $found
}

proc signal_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

# Input ports feed the logic through the port buffers of the timing ECO.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "eco: no port $name" }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[string match *_port_buffer [[$iterm getInst] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

set tie_count 0
proc resolve {ref} {
  global tie_count
  if {[dict exists $ref net]} {
    return [signal_net [dict get $ref net]]
  } elseif {[dict exists $ref inst]} {
    set iterm [[instance [dict get $ref inst]] findITerm [dict get $ref pin]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "eco: [dict get $ref inst]/[dict get $ref pin] drives no net"
    }
    return $net
  } elseif {[dict exists $ref port]} {
    return [port_net [dict get $ref port]]
  } else {
    set value [dict get $ref const]
    set cell [expr {$value eq "1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
    set tie [odb::dbInst_create [ord::get_db_block] [master $cell] eco1_tie_$tie_count]
    set net [signal_net eco1_tie_net_$tie_count]
    [$tie findITerm [expr {$value eq "1" ? "H" : "L"}]] connect $net
    incr tie_count
    return $net
  }
}

# new registers, as scan flops like the rest
set new_insts {}
set registers {}
foreach register [dict get $plan registers] {
  set name [dict get $register name]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [dict get $register master] -> drive vt]} {
    error "eco: register $name is a [dict get $register master], which has no scan twin here"
  }
  set inst [odb::dbInst_create $block [master SDFHx${drive}_ASAP7_75t_$vt] $name]
  [$inst findITerm QN] connect [signal_net [dict get $register net]]
  lappend new_insts $inst
  lappend registers $inst
}

# new cells
foreach cell [dict get $plan cells] {
  set inst [odb::dbInst_create $block [master [dict get $cell master]] [dict get $cell name]]
  dict for {pin ref} [dict get $cell pins] {
    [$inst findITerm $pin] connect [resolve $ref]
  }
  lappend new_insts $inst
}
for {set index 0} {$index < $tie_count} {incr index} {
  lappend new_insts [$block findInst eco1_tie_$index]
}

# changed endpoints take their new cones
set old_nets {}
foreach endpoint [dict get $plan endpoints] {
  set iterm [[instance [dict get $endpoint inst]] findITerm [dict get $endpoint pin]]
  set old [$iterm getNet]
  set net [resolve [dict get $endpoint net]]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_nets $old
  }
  $iterm connect $net
}
puts $report "added registers [llength $registers]"
puts $report "added cells [expr {[llength $new_insts] - [llength $registers]}]"
puts $report "reconnected endpoints [llength [dict get $plan endpoints]]"

# dead gates swept
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}
set removed {}
set work $old_nets
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[loads $net] > 0} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set type [[$inst getMaster] getType]
  if {[[$inst getMaster] isSequential] || $type ne "CORE"} continue
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} { incr outputs }
  }
  if {$outputs > 0} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  lappend removed [$inst getName]
  dict unset held $inst
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
  lappend work {*}$inputs
}
puts $report "removed cells [llength $removed]"
foreach name [lsort $removed] {
  puts $report "  removed $name"
}

# first places: the mean of the placed cells that each new cell meets,
# repeated so that chains of new cells settle between their ends
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} { lappend found [$other getInst] }
    }
  }
  return $found
}
set places {}
foreach inst $new_insts {
  dict set places $inst {}
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    set x 0.0
    set y 0.0
    set count 0
    foreach other [neighbours $inst] {
      if {[dict exists $places $other]} {
        set place [dict get $places $other]
        if {$place eq {}} continue
        lassign $place ox oy
      } else {
        lassign [$other getLocation] ox oy
      }
      set x [expr {$x + $ox}]
      set y [expr {$y + $oy}]
      incr count
    }
    if {$count > 0} {
      dict set places $inst [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $new_insts {
  set place [dict get $places $inst]
  if {$place eq {}} { error "eco: [$inst getName] meets no placed cell" }
  lassign $place x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# clocks: the leaf of the nearest register on the same clock
proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
proc nearest {inst names} {
  set best ""
  foreach name $names {
    set other [[ord::get_db_block] findInst $name]
    if {$other eq "NULL"} continue
    set far [distance $inst $other]
    if {$best eq "" || $far < $best_far} {
      set best $other
      set best_far $far
    }
  }
  if {$best eq ""} { error "eco: no placed register near [$inst getName]" }
  return $best
}
foreach clock [dict get $plan clocks] {
  set inst [instance [dict get $clock register]]
  set like [nearest $inst [dict get $clock like]]
  [$inst findITerm CLK] connect [[$like findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$like findITerm SE] getNet]
  puts $report "clock [$inst getName] on [[[$like findITerm CLK] getNet] getName] beside [$like getName]"
}

# The new registers join the chain of their nearest neighbour on the same
# clock: they take its scan input, in order of place, and hand on to it.
set like_names [dict get [lindex [dict get $plan clocks] 0] like]
set first [lindex $registers 0]
set host [nearest $first $like_names]
set order {}
set rest $registers
set current $host
while {[llength $rest]} {
  set best ""
  foreach inst $rest {
    set far [distance $current $inst]
    if {$best eq "" || $far < $best_far} {
      set best $inst
      set best_far $far
    }
  }
  lappend order $best
  set rest [lsearch -all -inline -not -exact $rest $best]
  set current $best
}
set host_in [$host findITerm SI]
set scan_net [$host_in getNet]
$host_in disconnect
foreach inst $order {
  [$inst findITerm SI] connect $scan_net
  set scan_net [[$inst findITerm QN] getNet]
}
$host_in connect $scan_net
puts $report "scan: [llength $order] registers ahead of [$host getName]"

detailed_placement
global_connect

# Repairs touch only the nets that the ECO changed and the new cells. The
# first routed trial left the new read-data cones' inputs at up to 1.02 ns
# of slew at SS, against 320 ps, and one address register at 66.9 fF,
# against 46.1 fF, since no repair had run on them.
set touched {}
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set touched [$iterm getNet] 1 }
    }
  } else {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched $net]} { $net setDoNotTouch 1 }
}
puts $report "nets open to repair [dict size $touched]"
estimate_parasitics -placement
set before [llength [$block getInsts]]
repair_design -slew_margin 20 -cap_margin 20 -verbose
puts $report "repair buffers [expr {[llength [$block getInsts]] - $before}]"
detailed_placement
global_connect

# Hold on the new paths, against the extracted wires of the start. The new
# nets have no parasitics in the SPEF, which only makes their paths faster.
# Hold buffers go in front of the endpoints' pins, so the start's cells are
# free again and only its nets stay untouched.
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 5 -verbose
puts $report "hold buffers [expr {[llength [$block getInsts]] - $before}]"
detailed_placement
global_connect
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

set moved 0
dict for {inst location} $held {
  if {[$inst getLocation] ne $location} {
    incr moved
    puts "eco: [$inst getName] moved"
  }
  $inst setPlacementStatus PLACED
}
if {$moved > 0} { error "eco: $moved cells of the start database moved" }
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]]} { lappend added [$inst getName] }
}
puts $report "cells new to the database [llength $added]"
foreach name [lsort $added] {
  puts $report "  added $name"
}
close $report

# Held wires on M2 over a new cell leave its pins no access but through
# them, and the router cannot move a held wire: the first routed trial kept
# 41 shorts on M2 through every repair pass. Nets whose M2 wires or vias
# cross a new cell's box are routed again (ECO_RELEASE).
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set margin [expr {$dbu / 10}]
set boxes {}
foreach name $added {
  set box [[$block findInst $name] getBBox]
  set x1 [expr {[$box xMin] - $margin}]
  set x2 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMin] - $margin}]
  set y2 [expr {[$box yMax] + $margin}]
  for {set row [expr {$y1 / $row_height}]} {$row <= $y2 / $row_height} {incr row} {
    dict lappend boxes $row [list $x1 $y1 $x2 $y2]
  }
}
proc crosses {boxes row_height x1 y1 x2 y2} {
  if {$x1 > $x2} { lassign [list $x2 $x1] x1 x2 }
  if {$y1 > $y2} { lassign [list $y2 $y1] y1 y2 }
  for {set row [expr {$y1 / $row_height}]} {$row <= $y2 / $row_height} {incr row} {
    if {![dict exists $boxes $row]} continue
    foreach box [dict get $boxes $row] {
      lassign $box bx1 by1 bx2 by2
      if {$x2 >= $bx1 && $x1 <= $bx2 && $y2 >= $by1 && $y1 <= $by2} { return 1 }
    }
  }
  return 0
}
# The final database keeps no guides, so a released net gets guides over
# the gcells that its wire used, on the same layers.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
proc gcell_span {lines low high} {
  set origin [lindex $lines 0]
  set pitch [expr {[lindex $lines 1] - $origin}]
  set count [llength $lines]
  set first [expr {max(0, min($count - 1, ($low - $origin) / $pitch))}]
  set last [expr {max(0, min($count - 1, ($high - $origin) / $pitch + 1))}]
  return [list [lindex $lines $first] [lindex $lines $last]]
}
proc add_guide {net layer via x1 y1 x2 y2} {
  global grid_x grid_y
  if {$x1 > $x2} { lassign [list $x2 $x1] x1 x2 }
  if {$y1 > $y2} { lassign [list $y2 $y1] y1 y2 }
  lassign [gcell_span $grid_x $x1 $x2] gx1 gx2
  lassign [gcell_span $grid_y $y1 $y2] gy1 gy2
  set tech [[ord::get_db] getTech]
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
    [odb::new_Rect $gx1 $gy1 $gx2 $gy2] 0]
  if {$layer eq "M1"} { $guide setIsConnectedToTerm 1 }
}
proc guides_from_wire {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set last {}
  set op [$decoder next]
  while {$op != $odb::dbWireDecoder_END_DECODE} {
    if {$op <= 3} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op == 4 || $op == 5} {
      set point [lrange [expr {$op == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$last ne {}} {
        add_guide $net $layer $layer {*}$last {*}$point
      } else {
        add_guide $net $layer $layer {*}$point {*}$point
      }
      set last $point
    } elseif {$op == 6 || $op == 7} {
      set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      if {$last ne {}} {
        add_guide $net $bottom $top {*}$last {*}$last
        add_guide $net $top $top {*}$last {*}$last
      }
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    }
    set op [$decoder next]
  }
}
set decoder [odb::dbWireDecoder]
set released {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] == 0} continue
  $decoder begin $wire
  set layer ""
  set last {}
  set hit 0
  set op [$decoder next]
  while {$op != $odb::dbWireDecoder_END_DECODE && !$hit} {
    if {$op <= 3} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op == 4 || $op == 5} {
      set point [lrange [expr {$op == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$layer eq "M2"} {
        if {$last ne {}} {
          set hit [crosses $boxes $row_height {*}$last {*}$point]
        } else {
          set hit [crosses $boxes $row_height {*}$point {*}$point]
        }
      }
      set last $point
    } elseif {$op == 6 || $op == 7} {
      set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      if {$bottom in {M1 M2} && $last ne {}} {
        set hit [crosses $boxes $row_height {*}$last {*}$last]
      }
      set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
    }
    set op [$decoder next]
  }
  if {$hit} {
    set iterm [lindex [$net getITerms] 0]
    lappend released "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    guides_from_wire $net
  }
}
set ::env(ECO_RELEASE) $::env(REPORTS_DIR)/eco1_release_pins.txt
set file [open $::env(ECO_RELEASE) w]
puts $file [join $released "\n"]
close $file
set report [open $::env(ECO_REPORT) a]
puts $report "held nets routed again [llength $released]"
close $report
puts "eco: [llength $released] held nets cross the new cells on M2 and are routed again"

eco_route $::env(REPORTS_DIR)/eco1_route_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
