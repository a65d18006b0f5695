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

read_db $::env(VT_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set libraries [lmap library [$db getLibs] { $library getName }]
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[file rootname [file tail $lef]] ni $libraries} {
    read_lef -library $lef
  }
}
set_thread_count $::env(NUM_CORES)
read_spef -name routed $::env(VT_SPEF)

# Sign-off's modes, one copy for each corner, because cfg_offset.sdc takes
# the corner's cfg_clk latency from SIGNOFF_ROLE. Each copy picks its port
# reference registers afresh, so sdc.tcl's record of them is cleared.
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
set setup_margin $::env(VT_SETUP_MARGIN)
set hold_margin $::env(VT_HOLD_MARGIN)

proc flavor_counts {} {
  set counts {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavor]} {
      dict incr counts $flavor
    }
  }
  return $counts
}

# standard cells only: the design's leakage less the macros'
proc leakage_mw {scene} {
  set power [sta::design_power [sta::find_scene $scene]]
  return [expr {([lindex $power 2] - [lindex $power 18]) * 1e3}]
}

proc worst_slacks {} {
  set worst {}
  foreach scene $::scenes {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]
    dict set worst $scene [list $setup $hold]
  }
  return $worst
}

proc report_state {label} {
  set counts [flavor_counts]
  puts [format "vt: %s LVT %d RVT %d SLVT %d" $label [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
  foreach corner $::env(CORNERS) {
    puts [format "vt: %s leakage %s %.4f mW" $label $corner [leakage_mw func_$corner]]
  }
  dict for {scene slacks} [worst_slacks] {
    puts [format "vt: %s %s setup %.2f ps hold %.2f ps" $label $scene {*}$slacks]
  }
}

# clock network: every cell that a clock reaches before a register
set clock_cells {}
set seen {}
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
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} continue
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
}

# Candidates: LVT cells with an RVT twin, off the clock network
# In the kit's RVT FF Liberty, XOR2, XNOR2 and HAxp5 have arcs that the SS
# library does not (STA-1111), so in one session their FF delay is the SS
# one and their hold looks larger than it is. They are swapped only with
# hold slack to spare for a later flop on the same path.
set twins {}
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP|TIE)} $base]} continue
  if {[dict exists $clock_cells [$inst getName]] || [$inst isDoNotTouch]} continue
  if {![dict exists $twins $base]} {
    set twin [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_R] 0]
    set own [lindex [get_lib_cells -quiet */$master] 0]
    if {$twin eq "" || [$db findMaster ${base}_ASAP7_75t_R] eq "NULL"} {
      dict set twins $base {}
    } else {
      dict set twins $base [list $own $twin]
    }
  }
  if {[llength [dict get $twins $base]]} {
    lappend candidates [$inst getName]
  }
}
set pins {}
set driven {}
foreach name $candidates {
  set cell [get_cells $name]
  dict set pins $name [get_pins -of_objects $cell]
  set nets [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  dict set driven $name [expr {[llength $nets] ? [get_pins -of_objects $nets] : {}}]
}
puts "vt: [dict size $clock_cells] clock network cells kept, [llength $candidates] candidates"

proc instance_slacks {name} {
  set setup 1e30
  set hold 1e30
  foreach pin [dict get $::pins $name] {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && $value < $setup} { set setup $value }
    set value [get_property $pin slack_min]
    if {[string is double -strict $value] && $value < $hold} { set hold $value }
  }
  return [list $setup $hold]
}

# RVT drives less current, so the edges that a swapped cell drives are held
# to 300 ps at SS against the kit's 320 ps, as the ECO holds data pins.
set slew_limit 300.0

proc slow_edge {name} {
  foreach pin [dict get $::driven $name] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $::slew_limit} { return 1 }
  }
  return 0
}

proc swap {name flavor} {
  regexp {^(.*)_ASAP7_75t_[LR]$} [[[[ord::get_db_block] findInst $name] getMaster] getName] -> base
  replace_cell [get_cells $name] [lindex [dict get $::twins $base] [expr {$flavor eq "R"}]]
}

# Setup misses mended by SLVT
# The ECO's database can miss setup at SS (run r27b: -13.8 ps by sign-off,
# res_ready through its hold cells to u_result's output registers, whose
# clock is 51 ps earlier than the port's reference register). Before the
# RVT passes, each combinational cell on a setup path at SS below the
# target takes its SLVT twin, same footprint and pins, so no wire changes;
# hold cells, registers, clock gates and the clock network stay as they
# are, since the misses come from the hold delay that the input's budget at
# FF asks for. A swap whose cell then has less hold slack than the margin
# (or than before, where that was lower) is undone.
set slvt_target $::env(VT_SLVT_TARGET)
set slvt {}
proc slvt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base]} { return "" }
  if {[$::db findMaster ${base}_ASAP7_75t_SL] eq "NULL"} { return "" }
  return [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
}
report_state ECO
for {set round 1} {$round <= 4} {incr round} {
  set names {}
  foreach scene $scenes {
    if {![string match *_slow $scene]} continue
    foreach end [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max [expr {$slvt_target - 0.001}]] {
      foreach pin [[$end path] pins] {
        set name [get_full_name $pin]
        set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
        if {$inst_name eq "" || [dict exists $clock_cells $inst_name] || [dict exists $slvt $inst_name]} continue
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^(HB|DFF|SDF|ICG|DHL|DLL|TAP|FILLER|DECAP|TIE)} $master]} continue
        dict set names $inst_name $master
      }
    }
  }
  if {![dict size $names]} break
  set hold_before {}
  set swapped_now 0
  dict for {name master} $names {
    set twin [slvt_twin $master]
    if {$twin eq ""} continue
    set cell [get_cells $name]
    set hold 1e30
    foreach pin [get_pins -of_objects $cell] {
      set value [get_property $pin slack_min]
      if {[string is double -strict $value] && $value < $hold} { set hold $value }
    }
    dict set hold_before $name [list $master $hold]
    replace_cell $cell $twin
    incr swapped_now
  }
  set undone_now 0
  dict for {name entry} $hold_before {
    lassign $entry master hold
    set cell [get_cells $name]
    set after 1e30
    foreach pin [get_pins -of_objects $cell] {
      set value [get_property $pin slack_min]
      if {[string is double -strict $value] && $value < $after} { set after $value }
    }
    if {$after < min($hold_margin, $hold)} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      dict set slvt $name refused
      incr undone_now
    } else {
      dict set slvt $name $master
    }
  }
  puts [format "vt: SLVT round %d: %d cells on setup paths below %s ps at SS, %d swapped, %d undone for hold" \
    $round [dict size $names] $slvt_target $swapped_now $undone_now]
  if {$swapped_now == $undone_now} break
}
set slvt_count 0
dict for {name master} $slvt { if {$master ne "refused"} { incr slvt_count } }
puts "vt: $slvt_count cells SLVT"
set kept_candidates {}
foreach name $candidates {
  if {![dict exists $slvt $name] || [dict get $slvt $name] eq "refused"} { lappend kept_candidates $name }
}
set candidates $kept_candidates

set before [worst_slacks]
report_state before

# Failing case of the final check (make vt-fail): every candidate is swapped
# unjudged and the final check gets one round, so that it must stop the
# stage with the misses that the swaps make.
set check_rounds 5
if {[info exists ::env(VT_CASE_SWAP_ALL)] && $::env(VT_CASE_SWAP_ALL)} {
  foreach name $candidates { swap $name R }
  set check_rounds 1
  puts "vt: case: [llength $candidates] candidates swapped unjudged"
}

# A swap stands if the cell keeps the setup margin, its hold slack stays
# above the hold margin or where it was before, and its edges stay fast.
proc keeps {name hold_before} {
  lassign [instance_slacks $name] setup hold
  if {$setup < $::setup_margin || [slow_edge $name]} { return 0 }
  set floor [expr {min($::hold_margin, $hold_before)}]
  if {[regexp {^(XOR2|XNOR2|HAxp5)} [[[[ord::get_db_block] findInst $name] getMaster] getName]]} {
    set floor [expr {$floor + 10.0}]
  }
  return [expr {$hold >= $floor}]
}

# Passes from the largest slack down, in smaller batches as slack shrinks.
# A swap that fails is undone and tried again in a later pass, with the
# slack it has then, except in the last pass.
set passes [list 200 20000 100 5000 60 2000 40 1000 25 400 $setup_margin 100]
if {$check_rounds == 1} { set passes {} }
set last_size 100
set swapped {}
if {$check_rounds == 1} {
  foreach name $candidates { dict set swapped $name 1 }
}
set refused {}
foreach {floor size} $passes {
  set start_time [clock seconds]
  set ranked {}
  foreach name $candidates {
    if {[dict exists $swapped $name] || [dict exists $refused $name]} continue
    lassign [instance_slacks $name] setup hold
    if {$setup >= $floor && $setup >= $setup_margin} { lappend ranked [list $name $setup $hold] }
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]
  set kept 0
  set undone 0
  for {set start 0} {$start < [llength $ranked]} {incr start $size} {
    set batch [lrange $ranked $start [expr {$start + $size - 1}]]
    foreach entry $batch { swap [lindex $entry 0] R }
    set standing $batch
    while {1} {
      set failed {}
      set held {}
      foreach entry $standing {
        lassign $entry name setup hold
        if {[keeps $name $hold]} { lappend held $entry } else { lappend failed $name }
      }
      if {![llength $failed]} break
      foreach name $failed {
        swap $name L
        incr undone
        if {$size == $last_size} { dict set refused $name 1 }
      }
      set standing $held
    }
    foreach entry $standing { dict set swapped [lindex $entry 0] 1 }
    incr kept [llength $standing]
    puts [format "vt:   %d of %d, %d kept, %d s" [expr {min($start + $size, [llength $ranked])}] \
      [llength $ranked] $kept [expr {[clock seconds] - $start_time}]]
  }
  puts [format "vt: pass from %s ps in batches of %d: %d tried, %d kept, %d undone, %d s" \
    $floor $size [llength $ranked] $kept $undone [expr {[clock seconds] - $start_time}]]
}

# Final check, timed afresh
# The passes judge each swap by incremental timing. Here every scene is timed
# again from the start and held to its worst slack before the swap, or to the
# margin where that was higher. Flops give their clock pins a little less
# load in RVT, which moves the clock of their neighbours on the same leaf, and
# such paths pass through no swapped cell. Swapped cells on a setup path below
# the limit are undone, a swapped register that ends a hold path below it,
# and a swapped cell that drives a slow edge.
proc instance_of {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

proc failing {scene side limit} {
  return [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max [expr {$limit - 0.001}]]
}

set undone 0
for {set round 1} {$round <= $check_rounds} {incr round} {
  sta::delays_invalid
  set failures {}
  set undo {}
  foreach scene $scenes {
    lassign [dict get $before $scene] setup_before hold_before
    set setup_limit [expr {min($setup_before, $setup_margin)}]
    set hold_limit [expr {min($hold_before, $hold_margin)}]
    # The path ends are read before report_checks, which searches again and
    # frees them (reading them after it crashed the failing case).
    set ends [failing $scene max $setup_limit]
    set count [llength $ends]
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set inst [instance_of $pin]
        if {[dict exists $swapped $inst]} { dict set undo $inst 1 }
      }
    }
    if {$count} {
      lappend failures "$scene setup $count endpoints"
      report_checks -path_delay max -scenes $scene -format full_clock_expanded -digits 2
    }
    set ends [failing $scene min $hold_limit]
    set count [llength $ends]
    foreach end $ends {
      set inst [instance_of [$end pin]]
      if {[dict exists $swapped $inst]} { dict set undo $inst 1 }
    }
    if {$count} {
      lappend failures "$scene hold $count endpoints"
      report_checks -path_delay min -scenes $scene -format full_clock_expanded -digits 2
    }
  }
  set slow 0
  dict for {inst unused} $swapped {
    if {[slow_edge $inst]} {
      dict set undo $inst 1
      incr slow
    }
  }
  if {$slow} { lappend failures "$slow cells with slow edges" }
  if {![llength $failures]} break
  puts "vt: check $round: [join $failures {, }]; [dict size $undo] swaps undone"
  if {![dict size $undo]} break
  dict for {inst unused} $undo {
    swap $inst L
    dict unset swapped $inst
    incr undone
  }
}
report_state after
if {[llength $failures]} {
  error "vt: below the limits after the swap: [join $failures {, }]"
}
puts "vt: $undone swaps undone by the final check"

set report [open $::env(REPORTS_DIR)/vt_swap.txt w]
foreach inst [lsort [concat [dict keys $swapped] [dict keys [dict filter $slvt value {*_ASAP7_75t_[LR]}]]]] {
  puts $report "$inst [[[$block findInst $inst] getMaster] getName]"
}
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(VT_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
