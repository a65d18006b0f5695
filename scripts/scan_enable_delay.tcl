# Runs under the flow's environment on SCAN_DB (with SCAN_SPEF once routed)
# and exits 1 on a miss or a figure it cannot compute.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCAN_DB)

# The controllers open the burst OCC_WAIT functional cycles after their
# synchronizer registers the fall of scan_en. Every scan enable must have
# fallen by then, with room for its setup time. The core period, the
# shorter, stands for both controllers.
set wait_cycles 8
set period 1000
set setup_allowance 50
if {[env_var_exists_and_non_empty SCAN_LIMITS]} {
  source $::env(SCAN_LIMITS)
}

if {[env_var_exists_and_non_empty SCAN_SPEF]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(SCAN_SPEF)
  }
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

# shift-mode clocks, scan_en counted from the pin
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_input_delay -clock scan_clk 0 [get_ports scan_en]

proc arrival {pin} {
  set times {}
  foreach edge {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $edge]
    if {[string is double -strict $value]} { lappend times $value }
  }
  if {![llength $times]} { return "" }
  return [tcl::mathfunc::max {*}$times]
}

proc latest {pins} {
  set worst ""
  set worst_pin ""
  set count 0
  foreach pin $pins {
    set time [arrival $pin]
    if {$time eq ""} {
      puts "FAIL no arrival from scan_en at [get_full_name $pin]"
      exit 1
    }
    incr count
    if {$worst eq "" || $time > $worst} {
      set worst $time
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $count $worst $worst_pin]
}

proc earliest {pins} {
  set best ""
  foreach pin $pins {
    foreach edge {arrival_min_rise arrival_min_fall} {
      set value [get_property $pin $edge]
      if {[string is double -strict $value] && ($best eq "" || $value < $best)} { set best $value }
    }
  }
  return $best
}

# scan enables of the flops and the clock gates
set enables [get_pins -quiet -hierarchical */SE]
lassign [latest $enables] count latest_enable latest_pin
if {$count == 0} {
  puts "FAIL no scan enable pin found"
  exit 1
}

# first synchronizer stages of both controllers
set syncs [get_pins -quiet {u_core_occ/u_shift_sync/sync_stage1*/D u_cap_occ/u_shift_sync/sync_stage1*/D}]
if {[llength $syncs] != 2} {
  puts "FAIL found [llength $syncs] controller synchronizer inputs, not 2"
  exit 1
}
set sync_arrival [earliest $syncs]

set budget [expr {$wait_cycles * $period + $sync_arrival - $setup_allowance}]
puts [format "scan_en: %d scan enables, latest %.1f ps (%s), synchronizers from %.1f ps, budget %.1f ps" \
  $count $latest_enable $latest_pin $sync_arrival $budget]
if {$latest_enable > $budget} {
  puts [format "FAIL scan_en reaches %s %.1f ps after its budget" $latest_pin [expr {$latest_enable - $budget}]]
  exit 1
}
puts "scan_enable_delay: met"
