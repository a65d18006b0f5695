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
# The flow's wire model: without it every estimate below has wires of no
# capacitance (EST-0018), and run eco1b's repair left 115 pins over the slew
# limit at SS that it had judged on pin loads alone.
source $eco_dir/../flow/wire_rc.tcl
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

# Leaves that may take the new registers, judged before any edit on the
# start's extracted wires: new sinks make a leaf later, so a leaf whose
# registers launch a path within 150 ps of setup slack under the flow's
# constraints is left alone. Run eco1c's first placement put the new
# registers on clknet_leaf_1_cfg_root, whose u_regs/cmd_code[1] launches
# the worst setup path of release 1.0 (+8.9 ps at sign-off, 98.9 ps under
# the flow's constraints, whose cfg_clk offset and uncertainty differ).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
proc pin_slack {name kind} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { return 1e9 }
  set value [get_property $pin $kind]
  if {![string is double -strict $value]} { return 1e9 }
  return $value
}
set leaf_setup {}
set leaf_registers {}
foreach clock [dict get $plan clocks] {
  foreach name [dict get $clock like] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set leaf [[[$inst findITerm CLK] getNet] getName]
    set slack [pin_slack $name/QN slack_max]
    if {![dict exists $leaf_setup $leaf] || $slack < [dict get $leaf_setup $leaf]} {
      dict set leaf_setup $leaf $slack
    }
    if {![dict exists $leaf_registers $leaf] || $name ni [dict get $leaf_registers $leaf]} {
      dict lappend leaf_registers $leaf $name
    }
  }
}
set allowed_leaves {}
dict for {leaf slack} $leaf_setup {
  if {$slack >= 150} { lappend allowed_leaves $leaf }
}
if {$allowed_leaves eq {}} { error "eco: no leaf of the new registers' clock launches with 150 ps to spare" }
dict for {leaf slack} $leaf_setup {
  puts $report "leaf $leaf launch setup slack [format %.1f $slack] ps[expr {$slack < 150 ? " (not used)" : ""}]"
}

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

# A start net that feeds three or more new cells feeds them through a new
# buffer beside its driver, so that the start net keeps its own loads and
# wire and the new loads form a net that repair is free to split. Run eco1b
# hung 53 new gates straight on u_regs/ar_addr[0]'s flop.
set fanout_loads {}
foreach cell [dict get $plan cells] {
  dict for {pin ref} [dict get $cell pins] {
    if {[dict exists $ref inst] && $pin ni {Y QN CON SN}} {
      dict incr fanout_loads "[dict get $ref inst] [dict get $ref pin]"
    }
  }
}
set fanout_buffers {}
set fanout_count 0
proc fanout_net {inst_name pin} {
  global fanout_buffers fanout_count
  set key "$inst_name $pin"
  if {![dict exists $fanout_buffers $key]} {
    set block [ord::get_db_block]
    set driver [instance $inst_name]
    set buffer [odb::dbInst_create $block [master BUFx4_ASAP7_75t_L] eco1_fanout_$fanout_count]
    [$buffer findITerm A] connect [[$driver findITerm $pin] getNet]
    set net [signal_net eco1_fanout_net_$fanout_count]
    [$buffer findITerm Y] connect $net
    incr fanout_count
    dict set fanout_buffers $key [list $buffer $net $driver]
  }
  return [lindex [dict get $fanout_buffers $key] 1]
}

set tie_count 0
proc resolve {ref {load 0}} {
  global tie_count fanout_loads
  if {[dict exists $ref net]} {
    return [signal_net [dict get $ref net]]
  } elseif {[dict exists $ref inst]} {
    set key "[dict get $ref inst] [dict get $ref pin]"
    if {$load && [dict exists $fanout_loads $key] && [dict get $fanout_loads $key] >= 3} {
      return [fanout_net [dict get $ref inst] [dict get $ref pin]]
    }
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
    [$inst findITerm $pin] connect [resolve $ref [expr {$pin ni {Y QN CON SN}}]]
  }
  lappend new_insts $inst
}
dict for {key entry} $fanout_buffers {
  lappend new_insts [lindex $entry 0]
}
puts $report "fanout buffers [dict size $fanout_buffers]"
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
# fanout buffers stand beside their drivers
set fixed_places {}
dict for {key entry} $fanout_buffers {
  lassign $entry buffer net driver
  dict set places $buffer [$driver getLocation]
  dict set fixed_places $buffer 1
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    if {[dict exists $fixed_places $inst]} continue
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
# Held clock wires stay where they are: a new cell under a clock net's M2
# wire or its V1 and V2 cuts would leave that net to be routed again. Run
# eco1b routed 41 clock nets again, the cfg_clk root among them, which made
# cfg_clk 6.6 ps later at the launch of the worst setup path and cost the
# capture side of a hold path at FF. Hard placement blockages over those
# shapes keep new cells off them while they are legalized.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set margin [expr {$dbu / 10}]
set clock_blockages {}
proc block_box {x1 y1 x2 y2} {
  global clock_blockages margin block
  if {$x1 > $x2} { lassign [list $x2 $x1] x1 x2 }
  if {$y1 > $y2} { lassign [list $y2 $y1] y1 y2 }
  lappend clock_blockages [odb::dbBlockage_create $block \
    [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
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
      if {$layer eq "M2"} {
        if {$last ne {}} { block_box {*}$last {*}$point } else { block_box {*}$point {*}$point }
      }
      set last $point
    } elseif {$op == 6 || $op == 7} {
      set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      if {$bottom in {M1 M2} && $last ne {}} { block_box {*}$last {*}$last }
      set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
    }
    set op [$decoder next]
  }
}
puts $report "clock wire blockages [llength $clock_blockages]"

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
# The leaf is the allowed one whose buffer is nearest: run eco1c took the
# leaf of the nearest register, clknet_leaf_6_cfg_root, whose buffer stood
# 40 um away, and the stretched leaf reached 71.0 ps of clock slew at TT
# (limit 60) at the new sinks.
proc leaf_driver {leaf} {
  set driver [[[ord::get_db_block] findNet $leaf] getFirstOutput]
  if {$driver eq "NULL"} { error "eco: leaf $leaf has no driver" }
  return [$driver getInst]
}
set chosen_leaves {}
foreach clock [dict get $plan clocks] {
  set inst [instance [dict get $clock register]]
  set best ""
  foreach leaf $allowed_leaves {
    set far [distance $inst [leaf_driver $leaf]]
    if {$best eq "" || $far < $best_far} {
      set best $leaf
      set best_far $far
    }
  }
  dict set chosen_leaves $best 1
  set like [nearest $inst [dict get $leaf_registers $best]]
  [$inst findITerm CLK] connect [[$like findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$like findITerm SE] getNet]
  puts $report "clock [$inst getName] on [[[$like findITerm CLK] getNet] getName] beside [$like getName]"
}

# The new registers join the chain of their nearest neighbour on the same
# clock: they take its scan input, in order of place, and hand on to it.
set like_names {}
foreach leaf [dict keys $chosen_leaves] { lappend like_names {*}[dict get $leaf_registers $leaf] }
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
# against 46.1 fF, since no repair had run on them. Every other net is
# dont_touch, and so is every start cell but those with an input on a
# changed net, whose pins a buffer may take over; a start cell that a
# repair resizes all the same gets its own master back (counted below).
set touched {}
set masters {}
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set touched [$iterm getNet] 1 }
    }
  } else {
    dict set masters $inst [$inst getMaster]
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched $net]} { $net setDoNotTouch 1 }
}
proc hold_start_cells {} {
  global masters touched
  dict for {inst master} $masters {
    set open 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $touched [$iterm getNet]]} {
        set open 1
      }
    }
    $inst setDoNotTouch [expr {!$open}]
  }
}
proc restore_start_masters {step} {
  global masters report
  set restored 0
  dict for {inst master} $masters {
    if {[$inst getMaster] ne $master} {
      puts "eco: $step resized [$inst getName]; its master is restored"
      $inst swapMaster $master
      incr restored
    }
  }
  puts $report "start cells resized by $step and restored $restored"
}
hold_start_cells
puts $report "nets open to repair [dict size $touched]"
estimate_parasitics -placement
set before [llength [$block getInsts]]
repair_design -slew_margin 20 -cap_margin 20 -verbose
restore_start_masters repair_design
puts $report "repair buffers [expr {[llength [$block getInsts]] - $before}]"
detailed_placement
global_connect

# Setup on the new paths, with the flow's wire model. The new read-data
# cone of run eco1b reached axi_rdata[0] at +10.3 ps in capture at SS, where
# release 1.0's worst was +32.6 ps, through gates of unit drive on long wires.
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set touched [$iterm getNet] 1 }
    }
  }
}
foreach net [dict keys $touched] { $net setDoNotTouch 0 }
hold_start_cells
estimate_parasitics -placement
set before [llength [$block getInsts]]
repair_timing -setup -setup_margin 20 -skip_pin_swap -skip_gate_cloning -verbose
restore_start_masters repair_timing
puts $report "setup buffers [expr {[llength [$block getInsts]] - $before}]"
detailed_placement
global_connect

# Hold on the new paths, with the flow's wire model. Hold buffers go in
# front of the endpoints' pins, so the start's cells are free again and
# only its nets stay untouched. (The start's SPEF read here on top of the
# estimates, as run eco1b did without them, left every hold buffer out in
# run eco1c's first try: 16 endpoints kept -12 ps.)
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
estimate_parasitics -placement
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 5 -verbose
restore_start_masters "hold repair"
puts $report "hold buffers [expr {[llength [$block getInsts]] - $before}]"
detailed_placement
global_connect
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach blockage $clock_blockages { odb::dbBlockage_destroy $blockage }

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
set clock_released 0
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
    # the blockages above should leave no clock net here; one that is
    # still crossed is routed again all the same, and counted
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_released
      puts "eco: clock net [$net getName] crosses a new cell"
    }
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
puts $report "held clock nets routed again $clock_released"
close $report
puts "eco: [llength $released] held nets cross the new cells on M2 and are routed again"

eco_route $::env(REPORTS_DIR)/eco1_route_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
