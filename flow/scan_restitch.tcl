# Scan chains restitched by clock leaf
# Placement stitches the chains before the tree exists, so a third of the
# shift hops joined two leaves and hold repair after the tree buffered about
# one in five of those. Each chain keeps its flops, its ends and its
# synchronizer pairs, and only its order changes. The flops of one leaf are
# kept together, and the leaves follow each other along the chain's own path.
# A hop from one leaf to the next is a hold risk that grows with the later
# capture clock and with the derated clock path below their common net, and
# shrinks with the hop's own wire, so the leaves are ordered to keep that
# risk low and each such hop is made long enough to cover it.

namespace eval scan_restitch {
  variable dbu [[ord::get_db_block] getDbUnitsPerMicron]

  # Hold slack of a hop that joins two leaves, fitted over the 1,945 such
  # hops of a first restitch of trial B's tree at the fast corner (3.1 ps
  # residual): 14.8 ps, less 1.08 per ps by which the capture clock is
  # later, less 0.074 per ps of clock path below the last common net of the
  # two leaves, plus 0.62 per um of hop. A hop that joins two leaves is made
  # long enough to reach 15 ps, 5 ps over the repair margin.
  variable base_slack 14.8
  variable later_capture 1.08
  variable divergent_clock 0.074
  variable hop_length 0.62
  variable target_slack 15.0

  # um of detour charged per um of hop that hold needs, when leaves are put
  # in order
  variable length_weight 3.0

  proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  proc distance {a b} {
    variable dbu
    expr {double(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / $dbu}
  }

  proc is_hop_cell {inst} {
    regexp {^(BUF|HB|INV)\w*_ASAP7} [[$inst getMaster] getName]
  }

  # scan inputs and the chain's scan_out buffer behind a net, and the
  # buffers and inverters on the way
  proc scan_targets {net end_buffer cells_name} {
    upvar 1 $cells_name cells
    set found {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {$inst eq $end_buffer} {
        lappend found $inst
      } elseif {[string match SDF* [[$inst getMaster] getName]]} {
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend found $inst }
      } elseif {[is_hop_cell $inst]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output eq "NULL"} continue
        set behind [scan_targets $output $end_buffer cells]
        if {[llength $behind]} {
          lappend cells [$inst getName]
          lappend found {*}$behind
        }
      }
    }
    return $found
  }

  # Path through fixed ends 0 and count+1 with costs from a flat matrix,
  # improved by moving runs of one to three nodes while that shortens it.
  proc order_path {order costs size} {
    set improved 1
    set passes 0
    while {$improved && $passes < 30} {
      set improved 0
      incr passes
      for {set length 1} {$length <= 3} {incr length} {
        set count [llength $order]
        for {set first 0} {$first + $length <= $count} {incr first} {
          set path [concat 0 $order [expr {$size - 1}]]
          set last [expr {$first + $length - 1}]
          set before [lindex $path $first]
          set head [lindex $path [expr {$first + 1}]]
          set tail [lindex $path [expr {$last + 1}]]
          set after [lindex $path [expr {$last + 2}]]
          set gain [expr {[lindex $costs [expr {$before * $size + $head}]] + [lindex $costs [expr {$tail * $size + $after}]] - [lindex $costs [expr {$before * $size + $after}]]}]
          if {$gain <= 1e-6} continue
          set rest [concat 0 [lreplace $order $first $last] [expr {$size - 1}]]
          set best_position -1
          set best_delta $gain
          for {set position 0} {$position < [llength $rest] - 1} {incr position} {
            set left [lindex $rest $position]
            set right [lindex $rest [expr {$position + 1}]]
            set delta [expr {[lindex $costs [expr {$left * $size + $head}]] + [lindex $costs [expr {$tail * $size + $right}]] - [lindex $costs [expr {$left * $size + $right}]]}]
            if {$delta < $best_delta - 1e-6} {
              set best_delta $delta
              set best_position $position
            }
          }
          if {$best_position < 0} continue
          set run [lrange $order $first $last]
          set order [linsert [lreplace $order $first $last] $best_position {*}$run]
          set improved 1
        }
      }
    }
    return $order
  }

  # clock arrival at a pin at the fast corner, in ps
  proc arrival {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} { return "" }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    foreach clock {scan_clk core_clk cap_clk cfg_clk} {
      if {[dict exists $times $clock fast]} {
        return [expr {[dict get $times $clock fast] * 1e12}]
      }
    }
    return ""
  }

  # clock nets from a leaf up to its root, each with its driver's arrival
  variable net_arrivals {}
  proc ancestors {net} {
    variable net_arrivals
    set found {}
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set name [$net getName]
      if {![dict exists $net_arrivals $name]} {
        dict set net_arrivals $name [arrival [$inst getName]/[[$driver getMTerm] getName]]
      }
      lappend found $name [dict get $net_arrivals $name]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set net [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        break
      }
      if {$net eq "NULL"} break
    }
    return $found
  }

  # hop length, in um, that a hop from one leaf to another needs for hold
  proc hold_length {from to} {
    variable base_slack
    variable later_capture
    variable divergent_clock
    variable hop_length
    variable target_slack
    lassign $from from_arrival from_ancestors
    lassign $to to_arrival to_ancestors
    if {$from_arrival eq "" || $to_arrival eq "" || $from_ancestors eq $to_ancestors} { return 0.0 }
    set common 0.0
    foreach {name time} $to_ancestors {
      if {[dict exists $from_ancestors $name] && $time ne ""} {
        set common $time
        break
      }
    }
    set short [expr {$target_slack - $base_slack + $later_capture * ($to_arrival - $from_arrival) \
      + $divergent_clock * ($from_arrival + $to_arrival - 2 * $common)}]
    expr {max(0.0, $short / $hop_length)}
  }

  proc chain_figures {flops} {
    set crossings 0
    set wire 0.0
    set previous ""
    foreach inst $flops {
      if {$previous ne ""} {
        if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} { incr crossings }
        set wire [expr {$wire + [distance [center $previous] [center $inst]]}]
      }
      set previous $inst
    }
    list $crossings $wire
  }
}

set block [ord::get_db_block]
if {[info commands ::clock_arrival::at_vertex] eq ""} {
  error "scan_restitch: clock arrivals are not available"
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min

set hop_cells {}
set totals {0 0 0.0 0.0}
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set start_buffer [$block findInst scan_in_buf_$index]
  set end_buffer [$block findInst scan_out_buf_$index]
  if {$start_buffer eq "NULL" || $end_buffer eq "NULL"} {
    error "scan_restitch: chain $index has no scan pin buffers"
  }
  set start_net [[$start_buffer findITerm Y] getNet]

  # chain as stitched
  set flops {}
  set net $start_net
  while {1} {
    set targets [scan_restitch::scan_targets $net $end_buffer hop_cells]
    if {[llength $targets] != 1} {
      error "scan_restitch: chain $index reaches [llength $targets] scan inputs from [$net getName]"
    }
    set inst [lindex $targets 0]
    if {$inst eq $end_buffer} break
    if {[llength $flops] > 20000} {
      error "scan_restitch: chain $index does not end"
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }

  # A synchronizer's first stage and the second stage behind it move as one.
  set units {}
  for {set position 0} {$position < [llength $flops]} {incr position} {
    set inst [lindex $flops $position]
    if {[string match */sync_stage1* [$inst getName]]} {
      if {$position == [llength $flops] - 1} {
        error "scan_restitch: chain $index ends on [$inst getName]"
      }
      incr position
      lappend units [list $inst [lindex $flops $position]]
    } else {
      lappend units [list $inst]
    }
  }

  # units by the leaf of their first flop
  set groups {}
  set position 0
  foreach unit $units {
    dict lappend groups [[[lindex $unit 0] findITerm CLK] getNet] [list $position $unit]
    incr position
  }
  set group_names [dict keys $groups]
  set group_count [llength $group_names]

  set places [list [scan_restitch::center $start_buffer]]
  set arrivals [list {"" {}}]
  set initial {}
  set node 1
  foreach leaf $group_names {
    set sum_x 0
    set sum_y 0
    set sum_arrival 0.0
    set timed 0
    set positions {}
    foreach member [dict get $groups $leaf] {
      lassign $member position unit
      lassign [scan_restitch::center [lindex $unit 0]] x y
      incr sum_x $x
      incr sum_y $y
      lappend positions $position
      set time [scan_restitch::arrival [[lindex $unit 0] getName]/CLK]
      if {$time ne ""} {
        set sum_arrival [expr {$sum_arrival + $time}]
        incr timed
      }
    }
    set members [llength [dict get $groups $leaf]]
    lappend places [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
    lappend arrivals [list [expr {$timed ? $sum_arrival / $timed : ""}] [scan_restitch::ancestors $leaf]]
    set positions [lsort -integer $positions]
    lappend initial [list $node [lindex $positions [expr {[llength $positions] / 2}]]]
    incr node
  }
  lappend places [scan_restitch::center $end_buffer]
  lappend arrivals {"" {}}

  # leaves in order, starting from their median place along the old chain
  set size [expr {$group_count + 2}]
  set costs {}
  for {set from 0} {$from < $size} {incr from} {
    for {set to 0} {$to < $size} {incr to} {
      set cost [scan_restitch::distance [lindex $places $from] [lindex $places $to]]
      if {$from > 0 && $to < $size - 1} {
        set cost [expr {$cost + $scan_restitch::length_weight * [scan_restitch::hold_length [lindex $arrivals $from] [lindex $arrivals $to]]}]
      }
      lappend costs $cost
    }
  }
  set order {}
  foreach entry [lsort -integer -index 1 $initial] { lappend order [lindex $entry 0] }
  set order [scan_restitch::order_path $order $costs $size]

  # units of each leaf from the previous flop toward the next leaf
  set chain {}
  set entry [lindex $places 0]
  for {set step 0} {$step < $group_count} {incr step} {
    set node [lindex $order $step]
    set leaf [lindex $group_names [expr {$node - 1}]]
    set target [lindex $places [expr {$step + 1 < $group_count ? [lindex $order [expr {$step + 1}]] : $size - 1}]]
    set members {}
    foreach member [dict get $groups $leaf] { lappend members [lindex $member 1] }
    set count [llength $members]
    set heads [list $entry]
    set tails [list $entry]
    foreach unit $members {
      lappend heads [scan_restitch::center [lindex $unit 0]]
      lappend tails [scan_restitch::center [lindex $unit end]]
    }
    lappend heads $target
    lappend tails $target
    set unit_size [expr {$count + 2}]

    # The hop into the leaf is kept at least as long as hold needs: each um
    # short of that costs ten.
    set needed 0.0
    if {$step > 0} {
      set needed [scan_restitch::hold_length [lindex $arrivals [lindex $order [expr {$step - 1}]]] [lindex $arrivals $node]]
    }
    set unit_costs {}
    for {set from 0} {$from < $unit_size} {incr from} {
      for {set to 0} {$to < $unit_size} {incr to} {
        set cost [scan_restitch::distance [lindex $tails $from] [lindex $heads $to]]
        if {$from == 0 && $to <= $count} {
          set cost [expr {$cost + 10 * max(0.0, $needed - $cost)}]
        }
        lappend unit_costs $cost
      }
    }

    # nearest next unit first, then improved
    set unit_order {}
    set left {}
    for {set member 1} {$member <= $count} {incr member} { lappend left $member }
    set current 0
    while {[llength $left]} {
      set best ""
      set best_cost inf
      foreach member $left {
        set cost [lindex $unit_costs [expr {$current * $unit_size + $member}]]
        if {$cost < $best_cost} {
          set best $member
          set best_cost $cost
        }
      }
      lappend unit_order $best
      set left [lsearch -all -inline -exact -not $left $best]
      set current $best
    }
    set unit_order [scan_restitch::order_path $unit_order $unit_costs $unit_size]
    foreach member $unit_order {
      lappend chain {*}[lindex $members [expr {$member - 1}]]
    }
    set entry [lindex $tails [lindex $unit_order end]]
  }

  if {[llength $chain] != [llength $flops] || [lsort $chain] ne [lsort $flops]} {
    error "scan_restitch: chain $index lost or gained flops in the new order"
  }

  set before [scan_restitch::chain_figures $flops]

  # SI pins onto the new order
  set previous $start_net
  foreach inst $chain {
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne $previous} {
      $pin disconnect
      $pin connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
  }
  set pin [$end_buffer findITerm A]
  if {[$pin getNet] ne $previous} {
    $pin disconnect
    $pin connect $previous
  }

  set after [scan_restitch::chain_figures $chain]
  utl::info FLW 30 [format "scan chain %d: %d flops on %d leaves, %d hops across leaves before, %d after, hop wire %.0f um before, %.0f um after" \
    $index [llength $chain] $group_count [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
  set totals [list [expr {[lindex $totals 0] + [lindex $before 0]}] [expr {[lindex $totals 1] + [lindex $after 0]}] \
    [expr {[lindex $totals 2] + [lindex $before 1]}] [expr {[lindex $totals 3] + [lindex $after 1]}]]
}

# Buffers and inverters that served only the old hops now drive nothing.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach name [lsort -unique $hop_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set output [[$inst getFirstOutput] getNet]
    if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [$output getITerms]] > 1)} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr removed
    set found 1
  }
}
utl::info FLW 31 [format "scan chains: %d hops across leaves before, %d after, hop wire %.0f um before, %.0f um after, %d hop cells removed" \
  {*}$totals $removed]
estimate_parasitics -placement
