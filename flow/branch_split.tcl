# Late branches split
# The register tree of core_clk in release 2.0's build r20c came out with
# 108.2 ps of skew at SS once routed (the specification allows 80 within a
# domain, make clock-report), and 104.0 ps already under placement
# estimates after the tree. One branch buffer, clkbuf_2_0_0_core_root_regs,
# drove 23 leaf buffers spread over 100 x 80 um on one net (98 fF, 95 ps of
# slew at SS), and its furthest leaves came 55 to 60 ps after core_clk's
# mean. A branch buffer with leaves later than the mean by more than the
# guard is split: its leaf buffers are cut in two along the longer side of
# their spread, and the half whose centre lies further from the buffer
# takes a copy of it, fed from the same net and placed at that centre, so
# both halves keep the branch's depth with half its wire. A probe of this
# edit on r20c's final database, under placement estimates, moved the
# registers of that branch's 11 western leaves 23 to 62 ps earlier. Each
# round measures again, and a branch is split at most once a round. A
# copy loads the net above the branch, so a later round can find the
# branch's remaining leaves later than before.
proc register_arrivals {clock} {
  # clock pin and arrival at the slow corner (ps) of each register of the
  # clock, the clock controllers' own registers left out
  set measured [::clock_arrival::latencies [::clock_arrival::macros]]
  set arrivals {}
  if {![dict exists $measured $clock]} { return $arrivals }
  dict for {pin times} [dict get $measured $clock] {
    set name [sta::get_full_name $pin]
    if {[string match u_c*_occ/* $name] || [string match u_cfg_cmux/* $name]} continue
    if {![dict exists $times slow]} continue
    lappend arrivals $pin [expr {[dict get $times slow] * 1e12}]
  }
  return $arrivals
}

# A register behind a clock gate counts for the leaf that clocks the gate,
# so that branches of the gates' tree are split too: in run r27a the latest
# registers of core_clk were u_corr1's gated chip and reference registers.
proc branch_leaf_arrivals {clock} {
  # latest register clock arrival at the slow corner under each leaf buffer (ps)
  set total 0.0
  set count 0
  set leaves {}
  foreach {pin arrival} [register_arrivals $clock] {
    set total [expr {$total + $arrival}]
    incr count
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [[$driver getInst] getName]
    if {![string match clkbuf_leaf_* $leaf]} {
      set gate [clock_gate_of [sta::sta_to_db_pin $pin]]
      if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} continue
      set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set leaf [[$driver getInst] getName]
    }
    if {![dict exists $leaves $leaf] || [dict get $leaves $leaf] < $arrival} {
      dict set leaves $leaf $arrival
    }
  }
  return [list [expr {$count ? $total / $count : 0}] $leaves]
}

proc split_branch {branch suffix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name [$branch getName]
  set in_net [[$branch findITerm A] getNet]
  set out_net [[$branch findITerm Y] getNet]
  lassign [$branch getLocation] bx by
  set leaves {}
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $branch || ![$iterm isInputSignal]} continue
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend leaves [list $iterm $x $y]
  }
  if {[llength $leaves] < 4} { return 0 }
  set xs [lmap leaf $leaves {lindex $leaf 1}]
  set ys [lmap leaf $leaves {lindex $leaf 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $leaves]
  set half [expr {[llength $sorted] / 2}]
  set far {}
  set far_distance -1
  foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set cx [expr {[tcl::mathop::+ {*}[lmap leaf $group {lindex $leaf 1}]] / [llength $group]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap leaf $group {lindex $leaf 2}]] / [llength $group]}]
    set distance [expr {abs($cx - $bx) + abs($cy - $by)}]
    if {$distance > $far_distance} {
      set far_distance $distance
      set far $group
      set fx $cx
      set fy $cy
    }
  }
  set copy [odb::dbInst_create $block [$branch getMaster] ${name}_$suffix]
  set net [odb::dbNet_create $block [$out_net getName]_$suffix]
  $net setSigType CLOCK
  [$copy findITerm A] connect $in_net
  [$copy findITerm Y] connect $net
  foreach leaf $far {
    set iterm [lindex $leaf 0]
    $iterm disconnect
    $iterm connect $net
  }
  $copy setLocation $fx $fy
  $copy setPlacementStatus PLACED
  puts [format "branch_split: %s split, %d of %d leaves to %s_%s at (%.1f, %.1f) um, %.1f um from it" \
    $name [llength $far] [llength $leaves] $name $suffix [expr {double($fx) / $dbu}] \
    [expr {double($fy) / $dbu}] [expr {double($far_distance) / $dbu}]]
  return 1
}

proc split_late_branches {clock guard rounds} {
  set block [ord::get_db_block]
  set split_count 0
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [branch_leaf_arrivals $clock] mean leaves
    # branches whose leaves run late, by their latest leaf
    set late {}
    dict for {leaf arrival} $leaves {
      if {![string match clkbuf_leaf_* $leaf] || $arrival - $mean <= $guard} continue
      set feed [[[$block findInst $leaf] findITerm A] getNet]
      set driver [$feed getFirstOutput]
      if {$driver eq "NULL"} continue
      set branch [[$driver getInst] getName]
      if {![dict exists $late $branch] || [dict get $late $branch] < $arrival} {
        dict set late $branch $arrival
      }
    }
    puts [format "branch_split: round %d, %s mean %.1f ps at the slow corner, %d branches with leaves over %.1f ps" \
      $round $clock $mean [dict size $late] [expr {$mean + $guard}]]
    if {![dict size $late]} break
    set done 0
    dict for {branch arrival} $late {
      set inst [$block findInst $branch]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      puts [format "branch_split: %s, latest leaf %.1f ps after the mean" $branch [expr {$arrival - $mean}]]
      incr done [split_branch $inst split$round]
    }
    incr split_count $done
    global_connect
    estimate_parasitics -placement
    if {!$done} break
  }
  puts "branch_split: $split_count branches of $clock split"
  return $split_count
}

# Early gated trees padded
# At the other end of core_clk's spread in r20c stood the trees behind the
# clock gates of u_corr0's accumulators and dump chains and of u_snap's
# read arm: their earliest registers came 40 to 44 ps before core_clk's
# mean under placement estimates after the tree, and their latest 15 to 25
# ps before it. A gate whose earliest register is earlier than the mean by
# more than the guard, and whose latest is still before the mean, takes a
# pad buffer ahead of its clock pin, placed at the gate, so that every
# register behind it moves by the same amount and the latest stays within
# about a pad's delay of the mean. The pad goes ahead of the gate, so that
# the gate's own enable check moves with its registers.
proc clock_gate_of {iterm} {
  # the first cell above a register's clock pin that is not a clock buffer
  set net [$iterm getNet]
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# A gate whose enable comes from one of the crossing clocks given (cfg_clk
# for u_sched's command gates) is not padded unless a crossing pad cell is
# given. Padded, its registers take the commands later, and the hold
# buffers that the crossing then needs at the fast corner sit on the cone
# that also feeds the gate's enable, whose check is early: run r27a's
# global route left -28.4 ps there with the pad after the gate and -25.9 ps
# with it ahead. With a crossing pad cell (CTS_SKEW_REPAIR=2) such gates
# are listed for hold_at_registers below.
proc enable_from {name clocks} {
  set found {}
  foreach clock $clocks {
    set paths [find_timing_paths -from [get_clocks $clock] -to [get_pins $name/ENA] -path_delay max]
    if {[llength [lsearch -all -inline -not -exact $paths NULL]]} { lappend found $clock }
  }
  return $found
}

proc pad_early_gates {clock guard pad_cell crossing_clocks {crossing_pad_cell ""}} {
  set ::crossing_padded_gates {}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set arrivals [register_arrivals $clock]
  if {![llength $arrivals]} { return 0 }
  set total 0.0
  set count 0
  set gates {}
  foreach {pin arrival} $arrivals {
    set total [expr {$total + $arrival}]
    incr count
    set gate [clock_gate_of [sta::sta_to_db_pin $pin]]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} continue
    set key [$gate getName]
    if {![dict exists $gates $key]} { dict set gates $key [list $arrival $arrival] }
    lassign [dict get $gates $key] earliest latest
    dict set gates $key [list [expr {min($earliest, $arrival)}] [expr {max($latest, $arrival)}]]
  }
  set mean [expr {$total / $count}]
  set padded 0
  dict for {name span} $gates {
    lassign $span earliest latest
    if {$mean - $earliest <= $guard || $latest >= $mean} continue
    set from [enable_from $name $crossing_clocks]
    set cell $pad_cell
    if {[llength $from]} {
      if {$crossing_pad_cell eq ""} {
        puts [format "branch_split: gate %s, registers %.1f to %.1f ps before the %s mean, not padded (enable from %s)" \
          $name [expr {$mean - $earliest}] [expr {$mean - $latest}] $clock [join $from ", "]]
        continue
      }
      set cell $crossing_pad_cell
      lappend ::crossing_padded_gates $name
    }
    set gate [$block findInst $name]
    set clock_pin [$gate findITerm CLK]
    set clock_net [get_nets [[$clock_pin getNet] getName]]
    set load ""
    foreach pin [get_pins -of_objects $clock_net] {
      if {[sta::sta_to_db_pin $pin] eq $clock_pin} { set load $pin }
    }
    if {$load eq ""} { error "branch_split: clock pin of $name not found on its net" }
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell $cell -net $clock_net -load_pins $load \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name early_pad_$padded
    puts [format "branch_split: gate %s, registers %.1f to %.1f ps before the %s mean of %.1f ps, padded (early_pad_%d)" \
      $name [expr {$mean - $earliest}] [expr {$mean - $latest}] $clock $mean $padded]
    incr padded
  }
  puts "branch_split: $padded early gates of $clock padded (guard $guard ps)"
  estimate_parasitics -placement
  return $padded
}

# Hold delay at the registers of padded crossing gates
# With CTS_SKEW_REPAIR=2 the registers behind a padded gate whose enable
# comes from cfg_clk take their hold delay at their own D pins, ahead of
# the flow's hold repair, until each has the target's hold slack (HB4xp67,
# 15 ps, at most four cells a pin). The repair then finds no miss behind
# the decode cone that those registers share with the gate's enable; it
# had put its delay cells there and left -25.7 ps of setup on the enable
# at global routing (run r27a, variant I). Only D pins with over 100 ps of
# setup slack take a cell.
proc gated_registers {gate} {
  # register data pins clocked from the gate's output, through clock buffers
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT"} continue
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst getFirstOutput] getNet]
      } elseif {[regexp {^(S?DFF|SDF)} $master]} {
        set d [$inst findITerm D]
        if {$d ne "NULL"} { lappend pins [$inst getName]/D }
      }
    }
  }
  return $pins
}

proc hold_at_registers {gates hold_cell target rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  foreach name $gates {
    lappend pins {*}[gated_registers [$block findInst $name]]
  }
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    set short {}
    foreach name $pins {
      set pin [sta::find_pin $name]
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$hold < $target && $setup > 100.0} { lappend short $name }
    }
    puts "branch_split: round $round, [llength $short] of [llength $pins] crossing-gated registers under $target ps of hold"
    if {![llength $short]} break
    foreach name $short {
      set pin [sta::find_pin $name]
      set net [get_nets -of_objects $pin]
      set inst [$block findInst [file dirname $name]]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $hold_cell -net $net -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name dhold_$inserted
      incr inserted
    }
    estimate_parasitics -placement
  }
  puts "branch_split: $inserted hold cells at crossing-gated registers"
  return $inserted
}
