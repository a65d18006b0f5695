# A leaf whose worst sink edge at the slow corner is over the limit, under
# the parasitics of the moment, is split in two along its longer side. The
# new buffer is the same cell as the old and fed from the same net, so both
# halves keep the leaf's depth.
proc split_slow_leaves {limit suffix} {
  set block [ord::get_db_block]
  set leaf_worst {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || ![string match clknet_leaf_* [$net getName]]} continue
    if {![dict exists $leaf_worst [$net getName]] || [dict get $leaf_worst [$net getName]] < $slew} {
      dict set leaf_worst [$net getName] $slew
    }
  }

  set split_count 0
  dict for {net_name slew} $leaf_worst {
    set net [$block findNet $net_name]
    set driver [[$net getFirstOutput] getInst]
    if {[$block findInst [$driver getName]_$suffix] ne "NULL"} continue
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $driver} continue
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $sinks] < 4} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]

    set feed [[$driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$driver getMaster] [$driver getName]_$suffix]
    set branch [odb::dbNet_create $block ${net_name}_$suffix]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $branch
    foreach {part target} [list [lrange $sinks 0 [expr {$half - 1}]] $driver [lrange $sinks $half end] $buffer] {
      set sum_x 0
      set sum_y 0
      foreach sink $part {
        lassign $sink iterm x y
        incr sum_x $x
        incr sum_y $y
        if {$target eq $buffer} {
          $iterm disconnect
          $iterm connect $branch
        }
      }
      $target setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
      $target setPlacementStatus PLACED
    }
    incr split_count
    puts [format "leaf_split: %s split, %.1f ps at the slow corner over %d sinks" $net_name $slew [llength $sinks]]
  }
  puts "leaf_split: $split_count leaves split over $limit ps"
  global_connect
  return $split_count
}
