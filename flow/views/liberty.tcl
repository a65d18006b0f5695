# Runs under the flow's environment with exactly one corner in CORNERS, so
# that the model takes that corner's delays alone.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

set mode $::env(VIEWS_MODE)
set view $::env(VIEWS_NAME)
set ::clock_tree_built 1

# reference pins of the port budgets
set references {}
proc note_reference {command operation} {
  set index [lsearch -exact $command -reference_pin]
  if {$index >= 0} {
    foreach pin [lindex $command [expr {$index + 1}]] {
      dict set ::references [get_full_name $pin] 1
    }
  }
}
trace add execution set_input_delay enter note_reference
read_sdc constraints/$mode.sdc
trace remove execution set_input_delay enter note_reference

# A search from one port (-from) visits the whole fanout of every pin it
# reaches, and a reference pin enqueues every input budgeted against it. An
# input whose fanout reaches that pin (scan_en in shift, through the scan legs
# of the clock controllers) therefore restarts the search without end. The
# full update runs first, and such an input is reported to its endpoints.
sta::find_timing

# the edges that a search follows, timing checks left out
set propagating {wire combinational "tristate enable" "tristate disable" "Reg Clk to Q" "Latch En to Q"}

proc reaches_reference {port} {
  set queue [[sta::get_port_pin $port] vertices]
  set seen {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set edges [[lindex $queue $index] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set next [$edge to]
      if {[$edge role] ni $::propagating || [$edge is_disabled_loop] || [dict exists $seen $next]} continue
      if {[dict exists $::references [get_full_name [$edge to_pin]]]} {
        $edges finish
        return 1
      }
      dict set seen $next 1
      lappend queue $next
    }
    $edges finish
  }
  return 0
}

# The worst path from the port that is captured by the clock of its own
# budget. The synchronizers that sample scan_en in the functional clocks are
# bounded by a maximum delay and would otherwise come first.
proc report_to_endpoints {port delay file} {
  set name [get_full_name $port]
  set endpoints [get_fanout -from $port -flat -endpoints_only -trace_arcs all]
  set found {}
  foreach path_end [find_timing_paths -to $endpoints -path_delay $delay -group_path_count 1000000 \
                      -endpoint_path_count 1 -sort_by_slack] {
    set launch [get_property $path_end startpoint_clock]
    set capture [get_property $path_end endpoint_clock]
    if {[get_full_name [get_property $path_end startpoint]] eq $name
        && $launch ne "" && $capture ne "" && [get_name $launch] eq [get_name $capture]} {
      set found $path_end
      break
    }
  }
  if {$found eq ""} {
    set output [open $file w]
    puts $output "No paths found."
    close $output
    return
  }
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_digits 3
  sta::redirect_file_begin $file
  sta::report_path_end $found
  sta::redirect_file_end
}

# port paths of the block, for the comparison with the model
set reports $::env(VIEWS_DIR)/compare/$view
file mkdir $reports
foreach port_name $::env(VIEWS_PORTS) {
  set port [get_ports $port_name]
  set stem [string map {[ _ ] {}} $port_name]
  set input [expr {[get_property $port direction] eq "input"}]
  set method [expr {!$input ? "to" : [reaches_reference $port] ? "endpoints" : "from"}]
  puts "views: $port_name paths by -$method"
  foreach delay {max min} {
    set file $reports/$stem.$delay.rpt
    if {$method eq "endpoints"} {
      report_to_endpoints $port $delay $file
    } else {
      report_checks -$method $port -path_delay $delay -unconstrained \
        -format full_clock_expanded -digits 3 > $file
    }
  }
}

# The model would carry the source latency of cfg_clk, which belongs to the
# integration constraints, so every source latency is set to zero first.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $view -cell_name $::env(DESIGN_NAME) $::env(VIEWS_DIR)/$view.lib
