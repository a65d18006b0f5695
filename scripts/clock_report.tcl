# Runs under the flow's environment on CLOCK_DB (with CLOCK_SPEF once routed),
# in the mode CLOCK_MODE, and exits 1 on a miss or a figure it cannot compute.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_DB)

# limits
set insertion_target(core_clk) 420
set insertion_target(cap_clk) 420
set insertion_target(cfg_clk) 350
set insertion_tolerance 0.05
set skew_limit 80
if {[env_var_exists_and_non_empty CLOCK_LIMITS]} {
  source $::env(CLOCK_LIMITS)
}

set mode $::env(CLOCK_MODE)
set corners $::env(CORNERS)
set failures 0

proc fail {what} {
  global failures
  puts "FAIL $what"
  incr failures
}

# parasitics
if {[env_var_exists_and_non_empty CLOCK_SPEF]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(CLOCK_SPEF)
  }
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# The modem's cfg_clk offset is added back below, per corner, so the
# latencies here are the tree's own.
if {[llength [get_clocks -quiet cfg_clk]]} {
  set_clock_latency -source 0 [get_clocks cfg_clk]
}

# latency of every register, by clock, corner and instance
# The controllers' own registers sit ahead of the roots and are left out.
set controllers {u_core_occ/* u_cap_occ/* u_cfg_cmux/*}
array unset latency
foreach {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin times} $pins {
    set name [sta::get_full_name $pin]
    set skip 0
    foreach pattern $controllers {
      if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} continue
    regsub {/[^/]+$} $name {} inst
    dict for {corner seconds} $times {
      set latency($clock,$corner,$inst) [expr {$seconds * 1e12}]
    }
  }
}

proc domain {clock corner} {
  global latency
  set values {}
  foreach key [array names latency $clock,$corner,*] {
    lappend values $latency($key)
  }
  return $values
}

proc latest {clock corner} {
  global latency
  set found ""
  set worst -1
  foreach key [array names latency $clock,$corner,*] {
    if {$latency($key) > $worst} {
      set worst $latency($key)
      set found [lindex [split $key ,] 2]
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The clocks that each mode drives through the roots
set mode_clocks(func) {core_clk cap_clk cfg_clk}
set mode_clocks(capture) {core_clk cap_clk}
set mode_clocks(shift) {scan_clk}

# insertion and skew in each domain
foreach corner $corners {
  foreach clock $mode_clocks($mode) {
    set values [domain $clock $corner]
    if {![llength $values]} {
      fail "$mode $corner $clock: no register latency"
      continue
    }
    set insertion [mean $values]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    puts [format "%-8s %-5s %-9s registers %6d  insertion %6.1f ps  min %6.1f  max %6.1f  skew %5.1f ps  (latest %s)" \
      $mode $corner $clock [llength $values] $insertion \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $spread [latest $clock $corner]]
    if {$spread > $skew_limit} {
      fail "$mode $corner $clock: skew [format %.1f $spread] ps over $skew_limit ps"
    }
    if {$corner eq "slow" && [info exists insertion_target($clock)]} {
      set target $insertion_target($clock)
      if {abs($insertion - $target) > $insertion_tolerance * $target} {
        fail "$mode $corner $clock: insertion [format %.1f $insertion] ps against $target ps"
      }
    }
  }
}

# core_clk and cfg_clk registers that exchange data
# The targets land the two together only with the modem's cfg_clk offset, so
# the skew is judged with it and only reported without it.
# Each endpoint counts with the launching register of its worst path.
if {"cfg_clk" in $mode_clocks($mode)} {
  set pairs {}
  foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
      regsub {/[^/]+$} [get_full_name [get_property $end startpoint]] {} start
      regsub {/[^/]+$} [get_full_name [get_property $end endpoint]] {} stop
      lappend pairs [list $from $start $to $stop]
    }
  }
  foreach corner $corners {
    set ::env(SIGNOFF_ROLE) $corner
    source constraints/cfg_offset.sdc
    unset ::env(SIGNOFF_ROLE)
    foreach offset [list 0 $cfg_offset_late] {
      set worst 0
      set worst_pair {}
      set counted 0
      foreach pair $pairs {
        lassign $pair from start to stop
        if {![info exists latency($from,$corner,$start)] || ![info exists latency($to,$corner,$stop)]} continue
        set launch $latency($from,$corner,$start)
        set capture $latency($to,$corner,$stop)
        if {$from eq "cfg_clk"} { set launch [expr {$launch + $offset}] }
        if {$to eq "cfg_clk"} { set capture [expr {$capture + $offset}] }
        set skew [expr {abs($launch - $capture)}]
        incr counted
        if {$skew > $worst} {
          set worst $skew
          set worst_pair "$start to $stop"
        }
      }
      if {!$counted} {
        fail "$mode $corner: no core_clk and cfg_clk registers that exchange data"
        break
      }
      puts [format "%-8s %-5s core_clk and cfg_clk  pairs %5d  offset %3d ps  skew %5.1f ps  (%s)" \
        $mode $corner $counted $offset $worst $worst_pair]
      if {$offset != 0 && $worst > $skew_limit} {
        fail "$mode $corner core_clk and cfg_clk: skew [format %.1f $worst] ps over $skew_limit ps at offset $offset ps"
      }
    }
  }
}

if {$failures} {
  puts "clock_report: $failures misses"
  exit 1
}
puts "clock_report: $mode met"
