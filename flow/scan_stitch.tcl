# Each chain runs east along the lower half of its band of flops and back
# west along the upper half, so both its ends lie near the scan pins on the
# west edge. SDFH has only QN, so every chain inverts.

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)\w*_ASAP7} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# The domain of a flop is the first clock net above its clock pin that is not
# driven by a buffer, an inverter or a clock gate: a clock controller's output.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return [$net getName] }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
}

# flops whose D a net reaches through at most two cells of logic
proc flops_fed {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
    } elseif {$depth > 0 && ![[$inst getMaster] isSequential]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[flops_fed [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# scan flops by domain, with their places
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_domain $inst] $inst
}

# Each synchronizer's first stage is followed in its chain by its own second
# stage, the flop of its domain that it feeds through the synchronous reset
# gate, so it feeds that flop and nothing else, and no chain ends on it.
set domain_of {}
dict for {domain insts} $domains {
  foreach inst $insts { dict set domain_of $inst $domain }
}
set second_stage {}
dict for {domain insts} $domains {
  foreach inst $insts {
    if {![string match */sync_stage1* [$inst getName]]} continue
    set stages {}
    foreach next [flops_fed [[$inst findITerm QN] getNet] 2] {
      if {[dict get $domain_of $next] eq $domain && $next ni $stages} { lappend stages $next }
    }
    if {[llength $stages] != 1} {
      error "[$inst getName] feeds [llength $stages] flops of its domain, not one second stage"
    }
    dict set second_stage $inst [lindex $stages 0]
  }
}
set is_second {}
dict for {first second} $second_stage { dict set is_second $second $first }

# flops under one clock gate stay together in a chain, so that a shift hop
# rarely spans two branches of the tree and needs no hold repair
proc gated_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
    return [$net getName]
  }
  return ""
}

# chains per domain, by largest remainder
set total 0
dict for {domain insts} $domains { incr total [llength $insts] }
set share {}
set remainders {}
set given 0
dict for {domain insts} $domains {
  set exact [expr {double($chain_count - [dict size $domains]) * [llength $insts] / $total}]
  dict set share $domain [expr {1 + int($exact)}]
  lappend remainders [list $domain [expr {$exact - int($exact)}]]
  incr given [dict get $share $domain]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $chain_count} break
  dict incr share [lindex $entry 0]
  incr given
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# cut each domain into bands and order each band as a U
set chains {}
dict for {domain insts} $domains {
  set placed {}
  foreach inst $insts {
    if {[dict exists $is_second $inst]} continue
    lappend placed [list $inst {*}[center $inst]]
  }
  set placed [lsort -integer -index 2 $placed]
  set bands [dict get $share $domain]
  set size [llength $placed]
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $size / $bands}]
    set last [expr {($band + 1) * $size / $bands - 1}]
    set members [lrange $placed $first $last]
    set half [expr {[llength $members] / 2}]
    set order [concat [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $members $half end]]]

    # a gated group takes the mean place of its members along the U
    set sums {}
    set counts {}
    set position 0
    foreach entry $order {
      set net [gated_net [lindex $entry 0]]
      if {$net ne ""} {
        dict incr sums $net $position
        dict incr counts $net
      }
      incr position
    }
    set keyed {}
    set position 0
    foreach entry $order {
      set net [gated_net [lindex $entry 0]]
      if {$net ne ""} {
        set key [expr {double([dict get $sums $net]) / [dict get $counts $net]}]
      } else {
        set key [expr {double($position)}]
      }
      lappend keyed [list $key $position $entry]
      incr position
    }
    set order {}
    foreach item [lsort -real -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }

    set chain {}
    foreach entry $order {
      set inst [lindex $entry 0]
      lappend chain $inst
      if {[dict exists $second_stage $inst]} { lappend chain [dict get $second_stage $inst] }
    }
    set middle_y [lindex [lindex $members $half] 2]
    lappend chains [list $middle_y $domain $chain]
  }
}

# chains are numbered from south to north, as their pins
set index 0
foreach entry [lsort -integer -index 0 $chains] {
  lassign $entry middle_y domain chain
  set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous $scan_in
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # scan_out leaves its tie cell for the last flop's output
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads } else { lappend ties [$iterm getInst] }
    }
    if {$loads == 0} {
      foreach tie $ties { odb::dbInst_destroy $tie }
      odb::dbNet_destroy $tie_net
    }
  }
  utl::info FLW 20 "scan chain $index: $domain, [llength $chain] flops"
  incr index
}

# a buffer at each scan pin
# The port buffers are placed before the chains exist, when the scan pins
# have no load and no driver, so the first whole sign-off run found 11 scan
# pins wired straight to a register (electrical, port_buffers). Each scan pin
# now gets the same buffer as the other ports, placed at the pin and
# legalized with the rest in detailed placement.
set scan_port_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc into_core {core x y} {
  set x [expr {max([$core xMin], min([$core xMax] - 2000, $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - 2000, $y))}]
  return [list $x $y]
}
set port_buffers 0
for {set index 0} {$index < $chain_count} {incr index} {
  foreach {direction port_name} [list in "scan_in\[$index\]" out "scan_out\[$index\]"] {
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    set buffer [odb::dbInst_create $block $scan_port_cell "scan_${direction}_buf_$index"]
    set buffered [odb::dbNet_create $block "scan_${direction}_buffered_$index"]
    if {$direction eq "in"} {
      foreach load [$net getITerms] {
        $load disconnect
        $load connect $buffered
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffered
    } else {
      $bterm disconnect
      $bterm connect $buffered
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffered
    }
    $buffer setLocation {*}[into_core [$block getCoreArea] {*}[pin_centre $bterm]]
    $buffer setPlacementStatus PLACED
    incr port_buffers
  }
}
utl::info FLW 21 "scan pins: $port_buffers buffers"

# supplies of the buffers that timing-driven placement added
global_connect
