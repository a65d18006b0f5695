# Last master swaps on the routed database of the threshold-voltage stage
# (flow/mend.mk). Every swap keeps the cell's footprint and pins, so no wire
# changes, and the final report and GDS are written again in build/mend.
#
# Slow data edges. The ECO buffers each net with a slow edge at its driver
# with a BUFx4 (flow/eco.tcl), whatever the driver is. In run r30a that put a
# BUFx4 behind the BUFx10 of a net of 80 loads in u_corr0 lane 8, and
# sign-off read 43 of its pins at up to 0.3405 ns at SS, against 0.32 ns.
# Here the driver of each net with a data pin over MEND_SLEW_GUARD ps at SS
# takes its next faster flavour (RVT, then LVT, then SLVT), for at most three
# rounds.
#
# Clock insertion. The cells that every register of a clock passes through,
# from its port to the first branching of its tree, take their SLVT twin one
# at a time while the clock's mean insertion at SS is over its maximum here:
# the clock report's target and tolerance (scripts/clock_report.tcl) less
# MEND_INSERTION_GUARD ps. Being common to all of the clock's registers, they
# leave its skew as it is, and the port budgets, which are referenced to one
# of its registers; only the paths between clocks move.
#
# Setup. Cells on paths that the clock swaps took below the setup margin
# take their SLVT twin, as in the threshold-voltage stage (below).
#
# At the end every scene is timed afresh, and the stage stops if setup or
# hold fell below its margin, or below where it was before where that was
# lower, or if a data pin is still over the guard.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# Liberty of both corners, every flavour, each file read once
set liberty {}
set read {}
foreach corner $::env(CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    if {![dict exists $read $file]} {
      read_liberty $file
      dict set read $file 1
    }
    dict lappend liberty $corner $file
  }
}
read_db $::env(MEND_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set libraries [lmap library [$db getLibs] { $library getName }]
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[file rootname [file tail $lef]] ni $libraries} {
    read_lef -library $lef
  }
}
set_thread_count $::env(NUM_CORES)
read_spef -name routed $::env(MEND_SPEF)

# Sign-off's modes, one scene for each mode and corner, as in flow/vt_swap.tcl
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set ::clock_tree_built 1
set scenes {}
foreach mode {func shift capture} {
  foreach corner $::env(CORNERS) {
    set scene ${mode}_$corner
    set_mode $scene
    define_scene $scene -mode $scene -liberty [dict get $liberty $corner] -spef routed
    set ::env(SIGNOFF_ROLE) $corner
    if {[namespace exists ::clock_arrival]} {
      set ::clock_arrival::referenced {}
    }
    source constraints/$mode.sdc
    set_operating_conditions -analysis_type on_chip_variation
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
    lappend scenes $scene
  }
}
set setup_margin $::env(MEND_SETUP_MARGIN)
set hold_margin $::env(MEND_HOLD_MARGIN)
set slew_guard $::env(MEND_SLEW_GUARD)
set insertion_guard $::env(MEND_INSERTION_GUARD)
set swaps {}

proc worst_slacks {} {
  set worst {}
  foreach scene $::scenes {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]
    dict set worst $scene [list $setup $hold]
  }
  return $worst
}

proc swap_to {inst master_name} {
  set from [[$inst getMaster] getName]
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master_name] 0]
  lappend ::swaps [list [$inst getName] $from $master_name]
}

# the next faster flavour of a master with the same footprint, or ""
proc faster_twin {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master_name -> base flavor]} { return "" }
  set next [dict get {R L L SL SL {}} $flavor]
  if {$next eq "" || [$::db findMaster ${base}_ASAP7_75t_$next] eq "NULL"
      || ![llength [get_lib_cells -quiet */${base}_ASAP7_75t_$next]]} { return "" }
  return ${base}_ASAP7_75t_$next
}

# clock network cells: every cell that a clock reaches before a register
set clock_nets {}
set clock_cells {}
set queue {}
foreach scene $scenes {
  set_mode $scene
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      set term [$block findBTerm $name]
      if {$term eq "NULL"} { set term [$block findITerm $name] }
      lappend queue [$term getNet]
    }
  }
}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} continue
    dict set clock_cells [[$iterm getInst] getName] 1
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
}

# data nets with an input pin over the guard at SS, with their worst slew
proc slow_nets {} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [dict exists $::clock_nets [$net getName]]} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {![llength $pin]} continue
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
    }
    if {$worst > $::slew_guard} { dict set found [$net getName] $worst }
  }
  return $found
}

set before [worst_slacks]
dict for {scene slacks} $before {
  puts [format "mend: before %s setup %.2f ps hold %.2f ps" $scene {*}$slacks]
}

for {set round 1} {$round <= 3} {incr round} {
  set slow [slow_nets]
  puts "mend: slew round $round: [dict size $slow] nets over $slew_guard ps"
  if {![dict size $slow]} break
  dict for {name slew} $slow {
    set driver [[$block findNet $name] getFirstOutput]
    if {$driver eq "NULL"} {
      puts [format "mend:   %s %.1f ps has no driving cell; left as it is" $name $slew]
      continue
    }
    set inst [$driver getInst]
    set twin [faster_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      puts [format "mend:   %s %.1f ps: %s (%s) has no faster twin; left as it is" $name $slew \
        [$inst getName] [[$inst getMaster] getName]]
      continue
    }
    puts [format "mend:   %s %.1f ps: %s %s to %s" $name $slew [$inst getName] [[$inst getMaster] getName] $twin]
    swap_to $inst $twin
  }
}

# Mean insertion at the slow corner in func, the clock controllers' own
# registers left out, as the clock report measures it. func.sdc gives
# cfg_clk the modem's offset as a late source latency (cfg_offset_late, no
# early one), and a register's latency here is midway between early and
# late, so half of the offset is taken off again: the clock report measures
# the tree alone, with that latency set to 0.
set ::env(SIGNOFF_ROLE) slow
source constraints/cfg_offset.sdc
set source_latency [dict create core_clk 0.0 cap_clk 0.0 cfg_clk [expr {$cfg_offset_late / 2.0}]]
proc mean_insertion {clock} {
  set total 0.0
  set count 0
  set keys {}
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} { error "mend: $clock reaches no register" }
  dict for {pin times} [dict get $all $clock] {
    if {[regexp {^u_c(ore|ap)_occ/|^u_cfg_cmux/} [sta::get_full_name $pin]]} continue
    if {![dict exists $times func_slow]} { set keys [dict keys $times]; continue }
    set total [expr {$total + [dict get $times func_slow] * 1e12}]
    incr count
  }
  if {!$count} { error "mend: no func_slow latency for $clock (keys $keys)" }
  return [expr {$total / $count - [dict get $::source_latency $clock]}]
}

# the clock cells from the port to the first net with two clock cells on it
proc common_cells {port} {
  set cells {}
  set net [[$::block findBTerm $port] getNet]
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} continue
      lappend next $inst
    }
    if {[llength $next] != 1} break
    set inst [lindex $next 0]
    lappend cells $inst
    set net [$inst getFirstOutput]
    if {$net eq "NULL"} break
    set net [$net getNet]
  }
  return $cells
}

set_mode func_slow
foreach {clock target} {core_clk 420 cap_clk 420 cfg_clk 350} {
  set limit [expr {$target * 1.05 - $insertion_guard}]
  set mean [mean_insertion $clock]
  puts [format "mend: %s mean insertion %.1f ps at SS (at most %.1f here)" $clock $mean $limit]
  if {$mean <= $limit} continue
  foreach inst [common_cells $clock] {
    set twin [regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] _ASAP7_75t_SL]
    if {$twin eq [[$inst getMaster] getName] || [$db findMaster $twin] eq "NULL"} continue
    swap_to $inst $twin
    set now [mean_insertion $clock]
    puts [format "mend:   %s to %s: %.1f ps" [$inst getName] $twin $now]
    set mean $now
    if {$mean <= $limit} break
  }
  if {$mean > $limit} {
    puts [format "mend: %s still at %.1f ps with its common cells SLVT" $clock $mean]
  }
}

# Setup between clocks. Swaps on a clock's common cells move its registers
# against the other clocks': on r30a's database the two core_clk swaps took
# 13.4 ps off the cfg-to-core paths (from +10.04 to +2.03 ps in func and
# -2.06 ps in capture, u_regs/cmd_code to u_sched's entry gates, through the
# hold cells that the cfg_clk offset asks for). As in the threshold-voltage
# stage (flow/vt_swap.tcl), every combinational cell on a path at SS below
# the setup margin, or below where it was before where that was lower, takes
# its SLVT twin; hold cells, registers, clock gates and the clock network
# stay as they are, and a swap whose cell then has less hold slack than the
# margin, or than before where that was lower, is undone.
proc cell_hold {name} {
  set hold 1e30
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set value [get_property $pin slack_min]
    if {[string is double -strict $value] && $value < $hold} { set hold $value }
  }
  return $hold
}
set refused {}
for {set round 1} {$round <= 4} {incr round} {
  set names {}
  foreach scene $scenes {
    if {![string match *_slow $scene]} continue
    set limit [expr {min([lindex [dict get $before $scene] 0], $setup_margin)}]
    foreach end [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max [expr {$limit - 0.001}]] {
      foreach pin [[$end path] pins] {
        set name [get_full_name $pin]
        set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
        if {$inst_name eq "" || [dict exists $clock_cells $inst_name] || [dict exists $refused $inst_name]} continue
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^(HB|DFF|SDF|ICG|DHL|DLL|TAP|FILLER|DECAP|TIE)} $master]} continue
        set twin [regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL]
        if {$twin eq $master || [$db findMaster $twin] eq "NULL"} continue
        dict set names $inst_name $twin
      }
    }
  }
  if {![dict size $names]} break
  set holds {}
  dict for {name twin} $names {
    dict set holds $name [list [[[$block findInst $name] getMaster] getName] [cell_hold $name]]
    swap_to [$block findInst $name] $twin
  }
  set undone 0
  dict for {name entry} $holds {
    lassign $entry master hold
    if {[cell_hold $name] < min($hold_margin, $hold)} {
      swap_to [$block findInst $name] $master
      dict set refused $name 1
      incr undone
    }
  }
  puts [format "mend: setup round %d: %d cells on paths below the margin at SS, %d undone for hold" \
    $round [dict size $names] $undone]
  if {$undone == [dict size $names]} break
}

# timed afresh
sta::delays_invalid
set failures {}
dict for {scene slacks} [worst_slacks] {
  lassign $slacks setup hold
  lassign [dict get $before $scene] setup_before hold_before
  puts [format "mend: after %s setup %.2f ps hold %.2f ps" $scene $setup $hold]
  if {$setup < min($setup_before, $setup_margin)} {
    lappend failures "$scene setup [format %.2f $setup] ps"
    report_checks -path_delay max -scenes $scene -format full_clock_expanded -digits 2
  }
  if {$hold < min($hold_before, $hold_margin)} {
    lappend failures "$scene hold [format %.2f $hold] ps"
    report_checks -path_delay min -scenes $scene -format full_clock_expanded -digits 2
  }
}
set slow [slow_nets]
dict for {name slew} $slow {
  lappend failures [format "%s at %.1f ps" $name $slew]
}
# each cell whose master changed, with its first and last master
set first {}
foreach entry $swaps {
  lassign $entry name from to
  if {![dict exists $first $name]} { dict set first $name $from }
}
set changed 0
set report [open $::env(REPORTS_DIR)/mend_swaps.txt w]
dict for {name from} $first {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now eq $from} continue
  puts $report "$name $from $now"
  incr changed
}
close $report
puts "mend: $changed cells swapped"
if {[llength $failures]} {
  error "mend: below the limits: [join $failures {, }]"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(MEND_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
