# Outlying sinks onto a nearer leaf of their own tree
# The tree builder's sink clusters keep to 80 um, yet some leaves come out
# with a few registers much further off: a leaf of u_corr1/acc_clk reached
# 95 um from its buffer, and its registers saw 127 ps of clock slew at TT
# once routed (limit 60 ps). A register more than LEAF_REACH um from its leaf
# buffer moves to the leaf of the same gated clock whose buffer is nearest,
# if that is at most half as far and keeps the leaf within LEAF_MAX_SINKS.
# Leaves of one gated clock hang at the same depth of its tree, so a move
# keeps the register's insertion within the tree's own spread.
set leaf_reach 45.0
set leaf_max_sinks 44

proc leaf_location {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set box [[$driver getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sink_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} { incr count }
  }
  return $count
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# leaves by the clock net that their tree serves (clknet_leaf_N_SOURCE)
set trees {}
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> source]} {
    if {[leaf_location $net] ne ""} { dict lappend trees $source $net }
  }
}

set moved 0
set worst_before 0.0
set worst_after 0.0
set left 0
dict for {source leaves} $trees {
  foreach net $leaves {
    lassign [leaf_location $net] lx ly
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![regexp {^(S?DFF|SDF)} [$master getName]]} continue
      lassign [sink_location $iterm] sx sy
      set distance [expr {double(abs($sx - $lx) + abs($sy - $ly)) / $dbu}]
      if {$distance > $worst_before} { set worst_before $distance }
      if {$distance <= $leaf_reach} continue
      set best ""
      set best_distance $distance
      foreach other $leaves {
        if {$other eq $net || [sink_count $other] >= $leaf_max_sinks} continue
        lassign [leaf_location $other] ox oy
        set d [expr {double(abs($sx - $ox) + abs($sy - $oy)) / $dbu}]
        if {$d < $best_distance} {
          set best $other
          set best_distance $d
        }
      }
      if {$best ne "" && $best_distance <= $distance / 2} {
        $iterm disconnect
        $iterm connect $best
        incr moved
        puts [format "clock_leaves: %s from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
          [$net getName] $distance [$best getName] $best_distance]
      }
    }
  }
}
# the furthest register from its leaf buffer, after the moves
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_} [$net getName]] || [leaf_location $net] eq ""} continue
  lassign [leaf_location $net] lx ly
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [sink_location $iterm] sx sy
    set distance [expr {double(abs($sx - $lx) + abs($sy - $ly)) / $dbu}]
    if {$distance > $worst_after} { set worst_after $distance }
    if {$distance > $leaf_reach} {
      incr left
      puts [format "clock_leaves: %s stays %.1f um from %s" [[$iterm getInst] getName] $distance [$net getName]]
    }
  }
}
puts [format "clock_leaves: %d registers moved, %d sinks left beyond %.0f um; furthest sink %.1f um from its leaf buffer before, %.1f um after" \
  $moved $left $leaf_reach $worst_before $worst_after]
