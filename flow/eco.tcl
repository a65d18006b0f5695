# Last repairs on the routed database
# The tree is padded against placement estimates, which put core_clk and
# cap_clk 30 to 40 ps later than the extracted routing does. Here each clock
# pin takes a buffer and each root the pads that its extracted mean still
# lacks. Ports without a buffer get one, nets with slow edges are buffered at
# their driver, slow clock leaves are split and hold is repaired
# against the extracted wires. Only the new and resized cells are placed,
# and only the nets whose pins changed are routed again (eco_route.tcl).
set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
read_sdc $::env(ECO_SDC)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $flow_dir/eco_route.tcl
eco_snapshot

# extracted latencies, without the modem's cfg_clk offset
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [get_clocks cfg_clk]
set measured [::clock_arrival::latencies [::clock_arrival::macros]]

proc mean_latency {measured clock} {
  set total 0.0
  set count 0
  dict for {pin times} [dict get $measured $clock] {
    if {[regexp {^u_c(ore|ap)_occ/|^u_cfg_cmux/} [sta::get_full_name $pin]]} continue
    set total [expr {$total + [dict get $times slow] * 1e12}]
    incr count
  }
  return [expr {$total / $count}]
}

# slow edges, at the slow corner with the extracted wires
# Data pins are held to 300 ps (the limit is 320 ps). Register clock pins
# are held to 57 ps at the slow corner against sign-off's 60 ps at the
# typical corner: a slow clock edge at a far pin is set by the wire, whose
# delay hardly changes from corner to corner, so the slow corner's figure
# stands for the typical one, and 3 ps cover the wires routed again here.
set data_slew_limit 300
set clock_slew_limit 57
if {[info exists ::env(ECO_CLOCK_SLEW)]} { set clock_slew_limit $::env(ECO_CLOCK_SLEW) }
set slow_nets {}
set slow_leaves {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $clock_slew_limit} continue
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver ne "NULL"} { dict set slow_leaves [[$driver getInst] getName] 1 }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {![llength $pin]} continue
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $data_slew_limit} {
      dict set slow_nets [$net getName] 1
      break
    }
  }
}
puts "eco: [dict size $slow_nets] nets and [dict size $slow_leaves] clock leaves with slow edges"

# every placed cell is held while the new ones are legalized
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
source $flow_dir/fastroute.tcl
global_route -start_incremental
estimate_parasitics -placement

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# a buffer at every port that meets logic directly
set buffer_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set clock_buffer_cell [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set roots {
  core_clk u_core_occ/u_root_or/Y 420
  cap_clk u_cap_occ/u_root_or/Y 420
  cfg_clk u_cfg_cmux/u_root_or/Y 350
}
# The clock's own arrival at a pin, at the slow corner (ps). A root
# buffer's output also carries data arrivals: each root gate takes the
# shift clock's leg through logic that scan_en drives, so the pin's largest
# arrival (arrival_max_rise) follows that data path wherever it is later
# than the clock. In r20c scan_en took a port buffer here, and every root
# seemed 23.3 ps later (a BUFx4's delay), so cap_clk, 31 ps short of its
# target by the extracted mean, took no pad (clock report on r20c's final
# database: 388.4 ps against 420).
proc clock_arrival_ps {pin clock} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times $clock slow] * 1e12}]
}
set before {}
foreach {clock root target} $roots {
  set driver [$block findITerm $root]
  set reference ""
  foreach load [[$driver getNet] getITerms] {
    if {[$load getInst] ne [$driver getInst]} { set reference [$load getInst] }
  }
  set reference_pin [get_pins [$reference getName]/[[[$reference getFirstOutput] getMTerm] getName]]
  dict set before $clock [list $reference_pin [clock_arrival_ps $reference_pin $clock]]
}

set eco_port_pins {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set direct 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set direct 1 }
  }
  if {!$direct} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set master [expr {[dict exists $before $name] ? $clock_buffer_cell : $buffer_cell}]
  regsub -all {[\[\]]} $name _ base
  set buffer [odb::dbInst_create $block $master ${base}_port_buffer]
  set inner [odb::dbNet_create $block ${base}_port]
  if {[$bterm getIoType] eq "INPUT"} {
    $inner setSigType [$net getSigType]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  place_at $buffer [$box xMin] [$box yMin]
  lappend eco_port_pins [$buffer findITerm Y]
  puts "eco: $name takes ${base}_port_buffer"
}
global_connect
estimate_parasitics -placement

# pads at each root, the port buffer counted
set pad_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]
foreach {clock root target} $roots {
  set mean [mean_latency $measured $clock]
  lassign [dict get $before $clock] reference_pin start
  set driver [$block findITerm $root]
  lassign [[$driver getInst] getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set added [expr {[clock_arrival_ps $reference_pin $clock] - $start}]
  # A pad is added only while the shortfall is over half a pad's delay. The
  # first step is taken as 25 ps, what one BUFx4 pad added at cfg_clk's root
  # in rebuild2. Starting from the port buffer's own delay (0 ps there) let
  # 0.7 ps of shortfall take a 25.2 ps pad, which cost the cfg-to-core
  # paths their setup slack (runs/rebuild2.rst).
  set step 25.0
  set count 0
  while {$target - $mean - $added > $step / 2 && $count < 8} {
    set net_name [[$driver getNet] getName]
    insert_buffer -buffer_cell $pad_cell -net [get_nets $net_name] -location $location \
      -buffer_name ${clock}_eco_pad_$count -net_name ${clock}_eco_pad_net_$count
    estimate_parasitics -placement
    set now [expr {[clock_arrival_ps $reference_pin $clock] - $start}]
    set step [expr {$now - $added}]
    set added $now
    incr count
    if {$step <= 0} {
      error "eco: a pad buffer on $clock added no delay"
    }
  }
  puts [format "eco: %s mean insertion %.1f ps extracted, %.1f ps added by its port buffer and %d pads (target %d)" \
    $clock $mean $added $count $target]
}

# slow nets buffered at their driver
set count 0
dict for {name unused} $slow_nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [[$driver getInst] getLocation] x y
  insert_buffer -buffer_cell $pad_cell -net [get_nets $name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_slew_$count -net_name eco_slew_net_$count
  incr count
}

# Slow clock leaves are split. A larger leaf buffer does not make the edge
# at a far pin faster, since that edge is set by the wire. The leaf's
# registers are sorted along the longer side of their box, and the half
# farther from the leaf buffer moves to a new buffer of the same cell, fed
# from the net that feeds the leaf buffer and placed at that half's centre,
# so that it keeps the leaf's depth on about half of its wire. The new
# buffer's pins join the port buffers' outputs, near which held wires are
# released before routing (eco_route.tcl), since it too takes a filler's
# place under the routed wires.
set split 0
dict for {name unused} $slow_leaves {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    puts "eco: $name ([$master getName]) drives slow clock edges and is not a buffer; left as it is"
    continue
  }
  set leaf_net [[$inst findITerm Y] getNet]
  set sinks {}
  foreach iterm [$leaf_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] < 2} {
    puts "eco: $name drives slow clock edges on [llength $sinks] pin; left as it is"
    continue
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set low [lrange $sinks 0 [expr {$half - 1}]]
  set high [lrange $sinks $half end]
  lassign [$inst getLocation] bx by
  set here [expr {$axis == 1 ? $bx : $by}]
  set low_mid [expr {([lindex $low 0 $axis] + [lindex $low end $axis]) / 2.0}]
  set high_mid [expr {([lindex $high 0 $axis] + [lindex $high end $axis]) / 2.0}]
  set far [expr {abs($high_mid - $here) >= abs($low_mid - $here) ? $high : $low}]
  set feed [[$inst findITerm A] getNet]
  set buffer [odb::dbInst_create $block $master eco_leaf_clkbuf_$split]
  set branch [odb::dbNet_create $block eco_leaf_clknet_$split]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $branch
  set sx 0.0
  set sy 0.0
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $branch
    set sx [expr {$sx + [lindex $sink 1]}]
    set sy [expr {$sy + [lindex $sink 2]}]
  }
  place_at $buffer [expr {int($sx / [llength $far])}] [expr {int($sy / [llength $far])}]
  lappend eco_port_pins [$buffer findITerm A] [$buffer findITerm Y]
  puts "eco: slow clock leaf $name ([$master getName], [llength $sinks] pins) split: [llength $far] pins to eco_leaf_clkbuf_$split"
  incr split
}
puts "eco: $split slow clock leaves split (clock pins over $clock_slew_limit ps at the slow corner)"

# late port registers take a clock buffer of their own
# Sign-off holds each port register's clock arrival within 50 ps of its
# clock's mean insertion (clocks, port_skew). u_pcs0/rec_valid stood +47.4 ps
# after that mean at SS in r20b and +51.8 ps in r20c, on a leaf of 44 sinks. A port register more than ECO_PORT_SKEW_GUARD ps after the mean,
# by the extracted wires at the slow corner, is moved to a buffer of its
# own, fed from the net that feeds its leaf buffer and placed beside it, so
# that it keeps the leaf's depth without the leaf's load. Port registers are
# the registers that a data input reaches or that reach a data output
# (scan, test, reset and clock pins left out).
proc data_port {port} {
  set name [get_full_name $port]
  return [expr {![string match scan_* $name] && ![string match test_* $name] \
    && ![string match *rst* $name] && ![string match *clk* $name]}]
}
set port_skew_guard 40.0
if {[info exists ::env(ECO_PORT_SKEW_GUARD)]} { set port_skew_guard $::env(ECO_PORT_SKEW_GUARD) }
set port_registers {}
foreach port [all_inputs -no_clocks] {
  if {![data_port $port]} continue
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} continue
    set inst [$db_pin getInst]
    if {![[$inst getMaster] isBlock]} { dict set port_registers [$inst getName] 1 }
  }
}
foreach port [all_outputs] {
  if {![data_port $port]} continue
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} continue
    set inst [$db_pin getInst]
    if {![[$inst getMaster] isBlock]} { dict set port_registers [$inst getName] 1 }
  }
}
set late_buffer_cell [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set late 0
foreach clock {core_clk cap_clk cfg_clk} {
  if {![dict exists $measured $clock]} continue
  set mean [mean_latency $measured $clock]
  set arrivals {}
  dict for {pin times} [dict get $measured $clock] {
    set inst_name [[[sta::sta_to_db_pin $pin] getInst] getName]
    if {![dict exists $port_registers $inst_name] || ![dict exists $times slow]} continue
    lappend arrivals [list $inst_name [expr {[dict get $times slow] * 1e12}]]
  }
  foreach entry $arrivals {
    lassign $entry inst_name arrival
    if {$arrival - $mean <= $port_skew_guard} continue
    set inst [$block findInst $inst_name]
    set clock_pin ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_pin $iterm }
    }
    if {$clock_pin eq ""} {
      puts "eco: port register $inst_name is $arrival ps late, but its clock pin is not found; left as it is"
      continue
    }
    set leaf [[$clock_pin getNet] getFirstOutput]
    if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} {
      puts "eco: port register $inst_name is late, but its clock net has no leaf buffer; left as it is"
      continue
    }
    set feed [[[$leaf getInst] findITerm A] getNet]
    set buffer [odb::dbInst_create $block $late_buffer_cell eco_port_clkbuf_$late]
    set branch [odb::dbNet_create $block eco_port_clknet_$late]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $branch
    $clock_pin disconnect
    $clock_pin connect $branch
    lassign [$inst getLocation] x y
    place_at $buffer $x $y
    puts [format "eco: port register %s %.1f ps after the %s mean of %.1f ps, moved from %s to eco_port_clkbuf_%d" \
      $inst_name [expr {$arrival - $mean}] $clock $mean [[$leaf getInst] getName] $late]
    incr late
  }
}
puts "eco: [dict size $port_registers] port registers, $late took a clock buffer of their own (guard $port_skew_guard ps)"
global_connect
estimate_parasitics -placement

# last hold misses, against the extracted wires
# On the first routed run this extraction gave the same worst hold at the
# banks' inputs as sign-off (-11.25 ps at FF). A margin of 20 ps took in
# 15,400 endpoints, 5 ps about 430.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
# The delay cells serve here as after the tree (flow/post_cts_repair.tcl),
# and only here: the dont-use list stands again for what follows.
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -verbose
set_dont_use $delay_cells

detailed_placement
foreach inst $held {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

eco_route $::env(REPORTS_DIR)/eco_route_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
