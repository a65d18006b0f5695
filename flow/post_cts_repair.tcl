source [file join [file dirname [info script]] clock_leaves.tcl]

# SRAM clock branches
# A bank's clock pin loads its net like 45 register clock pins (25 fF), so a
# leaf that drives 40 registers and a bank too reached 104 ps of clock slew
# at TT (rebuild1, limit 60 ps). Each bank instead takes a buffer of its own
# at its clock pin, driven by the net that feeds the leaf nearest the pin, so
# the bank sits at the same depth as the registers of that leaf. No two
# banks share a feeding leaf. A bank behind its own clock gate keeps the
# gate, which takes the buffer's place and depth. A net that drives only
# banks got no tree, so the banks go back onto it as they were.
proc leaf_nets {net} {
  set buffers {}
  set flops 0
  foreach load [$net getITerms] {
    if {[$load getIoType] ne "INPUT"} continue
    set master [[$load getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend buffers [$load getInst]
    } elseif {[regexp {^(S?DFF|SDF)} [$master getName]]} {
      incr flops
    }
  }
  set leaves {}
  if {$flops} {
    lappend leaves $net
  }
  foreach buffer $buffers {
    set output [[$buffer getFirstOutput] getNet]
    if {$output ne "NULL"} {
      lappend leaves {*}[leaf_nets $output]
    }
  }
  return $leaves
}

set block [ord::get_db_block]
set bank_buffer_cell [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set taken {}
set bank_index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name gate_name net_name
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  set gate ""
  if {$gate_name ne ""} {
    set gate [$block findInst $gate_name]
    set held [$gate findITerm CLK]
  } else {
    set held $pin
  }
  set net [$block findNet $net_name]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance inf
  foreach leaf [leaf_nets $net] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || [$leaf getName] in $taken} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $held connect $net
    puts "post_cts_repair: [$held getInst] clock pin on $net_name, which has no register tree"
    continue
  }
  lappend taken [$best getName]
  set feed [[[[$best getFirstOutput] getInst] findITerm A] getNet]

  # buffer just outside the bank's edge, toward the core
  set macro_box [$inst getBBox]
  set x $pin_x
  set y $pin_y
  set step [expr {2 * [$block getDbUnitsPerMicron]}]
  if {$pin_x <= [$macro_box xMin] + $step} { set x [expr {[$macro_box xMin] - $step}] }
  if {$pin_x >= [$macro_box xMax] - $step} { set x [expr {[$macro_box xMax] + $step}] }
  if {$pin_y <= [$macro_box yMin] + $step} { set y [expr {[$macro_box yMin] - $step}] }
  if {$pin_y >= [$macro_box yMax] - $step} { set y [expr {[$macro_box yMax] + $step}] }
  # a bank gate takes the buffer's place and depth
  if {$gate ne ""} {
    $held connect $feed
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "post_cts_repair: %s/clk behind %s, fed from %s (leaf %s, %.1f um from the pin)" \
      $inst_name $gate_name [$feed getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    continue
  }
  set buffer [odb::dbInst_create $block $bank_buffer_cell sram_clkbuf_$bank_index]
  set branch [odb::dbNet_create $block sram_clknet_$bank_index]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $branch
  $pin connect $branch
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr bank_index
  puts [format "post_cts_repair: %s/clk on sram_clkbuf_%d, fed from %s (leaf %s, %.1f um from the pin)" \
    $inst_name [expr {$bank_index - 1}] [$feed getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# controller nets unbuffered
# The tree builder buffers each clock pin's net, which holds only the clock
# controller's own registers and its functional gate, and so puts two buffer
# levels ahead of every sink of the domain. The pin drives them directly.
foreach port {core_clk cap_clk cfg_clk} {
  set port_net [[$block findBTerm $port] getNet]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach load [$port_net getITerms] {
      set inst [$load getInst]
      if {![regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} continue
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        foreach sink [$output getITerms] {
          if {[$sink getInst] eq $inst} continue
          $sink disconnect
          $sink connect $port_net
        }
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
      break
    }
  }
  puts "post_cts_repair: $port drives [llength [$port_net getITerms]] pins after $removed tree cells removed"
}

# one buffer at each clock pin
# With the tree cells gone the pin drove the controller's registers itself,
# which left the domain with no tree cell ahead of them and the port with no
# buffer (first whole sign-off run, clocks and electrical). One buffer, at
# the middle of the pin's loads, drives the controller from here on.
set port_buffer_cell [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach port {core_clk cap_clk cfg_clk} {
  set port_net [[$block findBTerm $port] getNet]
  set loads [$port_net getITerms]
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $loads]
  set buffer [odb::dbInst_create $block $port_buffer_cell ${port}_port_buf]
  set buffered [odb::dbNet_create $block ${port}_port_buffered]
  $buffered setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $buffered
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
  puts "post_cts_repair: $port drives ${port}_port_buf, which drives $count pins"
}
global_connect

# propagated clocks from here on
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] gated_trees.tcl]
resize_gated_trees

# crowded leaves split
# A leaf of 40 sinks can leave its furthest registers with over 60 ps of
# clock slew at TT once routed (rebuild1), and the routed slew ran 11% over
# the placement estimate there. Leaves estimated over 54 ps at the slow
# corner are split here, and again at global route against its parasitics.
source [file join [file dirname [info script]] leaf_split.tcl]
split_slow_leaves 54.0 split
global_connect
estimate_parasitics -placement

# late branches split and early gates padded (flow/branch_split.tcl)
# With CTS_SKEW_REPAIR=1, the flow's default, gates whose enable comes from
# cfg_clk are not padded. With CTS_SKEW_REPAIR=2 they take a BUFx2 ahead
# of their clock pin, and their registers take hold delay at their own D
# pins before the hold repair below (trial J of run r27a).
set ::crossing_padded_gates {}
if {[env_var_equals CTS_SKEW_REPAIR 1]} {
  source [file join [file dirname [info script]] branch_split.tcl]
  split_late_branches core_clk 30.0 4
  pad_early_gates core_clk 30.0 [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0] {cfg_clk}
} elseif {[env_var_equals CTS_SKEW_REPAIR 2]} {
  source [file join [file dirname [info script]] branch_split.tcl]
  split_late_branches core_clk 30.0 4
  pad_early_gates core_clk 30.0 [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0] {cfg_clk} \
    [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0]
}

# insertion padded to target
# Buffers go in series at each root, right after the controller or the mux,
# so every sink of the domain moves by the same amount. One full measure
# gives each domain's mean at the slow corner, and one register of the
# domain then follows the padding, because a full measure takes minutes.
set pad_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]

# The targets are the tree's own insertion, so the modem's cfg_clk offset
# stays out of the measure until the constraints are read again.
set_clock_latency -source 0 [get_clocks cfg_clk]

proc slow_latency {pin clock} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times $clock slow] * 1e12}]
}

set measured [::clock_arrival::latencies [::clock_arrival::macros]]
set dbu [$block getDbUnitsPerMicron]
# The padding is measured under placement estimates. On the second route
# the routed means (SS, SPEF) fell below these estimates by 38.9 ps for
# core_clk and 7.5 ps for cfg_clk (runs/route2.rst, runs/signoff_full1.rst),
# so each target here is the specification's insertion plus that shortfall.
# cap_clk fell 37.4 ps short there, but only 14.8 ps on trial D, whose
# cap_clk tree came out at 443.7 ps against 420 (runs/trial_d.rst), so its
# target takes the later figure.
foreach {clock root target} {
  core_clk u_core_occ/u_root_or/Y 459
  cap_clk u_cap_occ/u_root_or/Y 435
  cfg_clk u_cfg_cmux/u_root_or/Y 357
} {
  if {![dict exists $measured $clock]} {
    puts "post_cts_repair: $clock reaches no register, left unpadded"
    continue
  }
  set total 0.0
  set count 0
  set reference ""
  dict for {pin times} [dict get $measured $clock] {
    if {[string match u_c*_occ/* [sta::get_full_name $pin]] || [string match u_cfg_cmux/* [sta::get_full_name $pin]]} continue
    set total [expr {$total + [dict get $times slow] * 1e12}]
    incr count
    if {$reference eq "" && [dict exists [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock slow]} {
      set reference $pin
    }
  }
  set mean [expr {$total / $count}]
  if {$reference eq ""} {
    puts "post_cts_repair: $clock has no register to follow, left unpadded"
    continue
  }
  set start [slow_latency $reference $clock]

  set driver [$block findITerm $root]
  lassign [[$driver getInst] getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set latency $mean
  set step 0
  # A pad buffer adds about 31 ps at SS (third route: core_clk from 447.1 to
  # 478.5 ps with one). A pad goes in only while it brings the mean nearer
  # the target than it is without.
  set increment 31.0
  while {$step < 40 && $target - $latency > $increment / 2} {
    set net_name [[$driver getNet] getName]
    insert_buffer -buffer_cell $pad_cell -net [get_nets $net_name] -location $location \
      -buffer_name ${clock}_pad_$step
    estimate_parasitics -placement
    set padded [expr {$mean + [slow_latency $reference $clock] - $start}]
    set increment [expr {$padded - $latency}]
    set latency $padded
    incr step
  }
  puts [format "post_cts_repair: %s mean insertion %.1f ps over %d registers, %.1f ps after %d pad buffers (target %d)" \
    $clock $mean $count $latency $step $target]
}

# constraints against the built tree
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
source [file join [file dirname [info script]] scan_restitch.tcl]

# Hold repair may use the library's delay cells (HB1xp67 to HB4xp67), which
# the platform's dont-use list bars with every *xp* cell: HB4xp67 gives
# 28.6 ps at FF in 0.102 um2 against BUFx2's 11.0 ps in 0.073 um2, so about
# half the area for the same delay (trial hb, against r20b's 9,210 BUFx2
# hold buffers in 670 um2).
# They are barred again once the repair is done, so that later stages and
# repairs see the platform's list.
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
if {[llength $::crossing_padded_gates]} {
  hold_at_registers $::crossing_padded_gates [lindex [get_lib_cells */HB4xp67_ASAP7_75t_L] 0] 15.0 4
}

# Hold repair can stop at its buffer limit (RSZ-0060) on misses that no
# buffer mends, such as the gating check of the controllers' scan legs. The
# buffers that it placed are kept and the flow goes on.
if {[catch {repair_timing_helper} message]} {
  puts "post_cts_repair: repair stopped: $message"
}
set_dont_use $delay_cells
detailed_placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
