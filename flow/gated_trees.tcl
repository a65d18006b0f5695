# Small gated trees sized down
# The tree builder has only the large buffers of CTS_ARGS (BUFx8, BUFx12f,
# BUFx16f), which suit the long branches of the main tree. Behind a clock
# gate that serves a few dozen registers in one cluster it still builds a
# root and four leaves of BUFx16f: 257 such trees in run r20b, 1,318 BUFx16f
# and 423 um2, about a third of the release's area over its limit. Each
# small tree here takes the smallest buffer of GATED_TREE_CELLS, the same
# for every buffer of the tree, whose sinks' clock arrival at the slow
# corner stays within GATED_TREE_SHIFT ps of the built tree's; a tree that
# no size keeps there stays as built. Only trees whose every sink is a
# register and whose sinks number at most GATED_TREE_SINKS are touched.

set ::gated_tree_cells {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::gated_tree_shift 4.0
set ::gated_tree_sinks 64

# buffers and register sinks below net, or "" if another kind of load is found
proc gated_tree_walk {net} {
  set buffers {}
  set sinks {}
  foreach load [$net getITerms] {
    if {[$load getIoType] ne "INPUT"} continue
    set inst [$load getInst]
    set master [$inst getMaster]
    # the tree builder's dummy loads stay as they are
    if {[string match clkload* [$inst getName]]} continue
    if {[string match BUF* [$master getName]]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output eq "NULL"} { return "" }
      set below [gated_tree_walk $output]
      if {$below eq ""} { return "" }
      lappend buffers $inst {*}[lindex $below 0]
      lappend sinks {*}[lindex $below 1]
    } elseif {![$master isBlock] && [regexp {^(S?DFF|SDF)} [$master getName]]} {
      lappend sinks $inst
    } else {
      return ""
    }
  }
  return [list $buffers $sinks]
}

proc gated_tree_arrivals {pins} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set value ""
    dict for {clock corners} $found {
      if {[dict exists $corners slow]} { set value [expr {[dict get $corners slow] * 1e12}] }
    }
    lappend times $value
  }
  return $times
}

proc resize_gated_trees {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  # register clock pins by instance
  set clock_pin {}
  foreach pin [all_registers -clock_pins] {
    dict set clock_pin [[sta::sta_to_db_pin $pin] getInst] $pin
  }
  set trees {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL"} continue
    set walked [gated_tree_walk $output]
    if {$walked eq ""} continue
    lassign $walked buffers sinks
    if {[llength $buffers] == 0 || [llength $sinks] > $::gated_tree_sinks} continue
    set pins {}
    foreach sink $sinks {
      if {![dict exists $clock_pin $sink]} { set pins {}; break }
      lappend pins [dict get $clock_pin $sink]
    }
    if {$pins eq {}} continue
    set masters {}
    foreach buffer $buffers { lappend masters [$buffer getMaster] }
    lappend trees [dict create gate [$inst getName] buffers $buffers masters $masters pins $pins]
  }
  set area_before 0.0
  foreach tree $trees {
    foreach master [dict get $tree masters] {
      set area_before [expr {$area_before + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  estimate_parasitics -placement
  set built {}
  foreach tree $trees { lappend built [gated_tree_arrivals [dict get $tree pins]] }

  # every open tree tries the next size in each pass
  set open [lsearch -all [lrepeat [llength $trees] x] x]
  set chosen [lrepeat [llength $trees] ""]
  foreach cell $::gated_tree_cells {
    if {$open eq {}} break
    set master [$db findMaster $cell]
    foreach index $open {
      foreach buffer [dict get [lindex $trees $index] buffers] { $buffer swapMaster $master }
    }
    estimate_parasitics -placement
    set still {}
    foreach index $open {
      set shift 0.0
      foreach before [lindex $built $index] after [gated_tree_arrivals [dict get [lindex $trees $index] pins]] {
        if {$before eq "" || $after eq ""} { set shift inf; break }
        set shift [expr {max($shift, abs($after - $before))}]
      }
      if {$shift <= $::gated_tree_shift} {
        lset chosen $index $cell
      } else {
        lappend still $index
      }
    }
    set open $still
  }
  # trees that no size kept go back as built
  foreach index $open {
    set tree [lindex $trees $index]
    foreach buffer [dict get $tree buffers] master [dict get $tree masters] { $buffer swapMaster $master }
  }
  estimate_parasitics -placement
  set area_after 0.0
  set counts {}
  foreach tree $trees cell $chosen {
    foreach buffer [dict get $tree buffers] {
      set master [$buffer getMaster]
      set area_after [expr {$area_after + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    dict incr counts [expr {$cell eq "" ? "as built" : $cell}]
  }
  puts [format "gated_trees: %d small gated trees, buffers %.1f um2 before, %.1f um2 after; %s" \
    [llength $trees] $area_before $area_after $counts]
}
