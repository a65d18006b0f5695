set corners {TT SS FF}
set min_cut 40
if {[info exists ::env(LEAKAGE_MIN_CUT)]} {
  set min_cut $::env(LEAKAGE_MIN_CUT)
}

# release 1.1 final database, run power_release-1.1, standard cells at TT in uW
set baseline_uw 117.78

proc fail {message} {
  puts "FAIL leakage: $message"
  exit 1
}

proc relative {path} {
  set from [file split [pwd]]
  set to [file split [file join [pwd] $path]]
  set common 0
  while {$common < [llength $from] && [lindex $from $common] eq [lindex $to $common]} {
    incr common
  }
  set up [lrepeat [expr {[llength $from] - $common}] ..]
  return [file join {*}$up {*}[lrange $to $common end]]
}

if {[catch {
  set odb_path $::env(LEAKAGE_ODB)
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
} message]} {
  fail "LEAKAGE_ODB and FLOW_HOME must be set"
}
if {![file readable $odb_path]} {
  fail "[relative $odb_path] can't be read"
}

# flavours and macros in use, from a scan of the database before the timer reads it
set scan [odb::dbDatabase_create]
if {[catch {odb::read_db $scan $odb_path} message]} {
  fail "[relative $odb_path]: $message"
}
array set flavours {}
array set macros {}
foreach inst [[[$scan getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macros([$master getName]) 1
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    set flavours([dict get {L LVT R RVT SL SLVT} $flavour]) 1
  }
}
odb::dbDatabase_destroy $scan
if {![array size flavours]} {
  fail "no ASAP7 standard cell in [relative $odb_path]"
}
puts "database [relative $odb_path]"
puts "flavours [lsort [array names flavours]], macros [lsort [array names macros]]"

# the macros have a typical view only, so every corner reads it
define_corners {*}$corners
foreach corner $corners {
  foreach flavour [lsort [array names flavours]] {
    # the releases of each group that the platform's config.mk names (the
    # kit also holds a later SIMPLE RVT FF file, which the flow doesn't read)
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${stamp}.lib*]
      if {[llength $files] != 1} {
        fail "[llength $files] Liberty files for $group $flavour $corner"
      }
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  foreach macro [lsort [array names macros]] {
    if {![file readable $lib_dir/$macro.lib]} {
      fail "no Liberty file for macro $macro"
    }
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
read_db $odb_path

# leakage by instance, at the default state probabilities
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set stdcell_leakage($corner) 0.0
  set macro_leakage($corner) 0.0
  foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[$inst liberty_cell] eq "NULL"} {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
      fail "no $corner Liberty cell for $cell"
    }
    set leakage [lindex [sta::instance_power $inst $scene] 2]
    if {[info exists macros($cell)]} {
      set macro_leakage($corner) [expr {$macro_leakage($corner) + $leakage}]
    } else {
      set stdcell_leakage($corner) [expr {$stdcell_leakage($corner) + $leakage}]
    }
  }
}

puts [format "%-6s %14s %12s %12s" corner stdcell_uW macro_uW total_uW]
foreach corner $corners {
  puts [format "%-6s %14.2f %12.2f %12.2f" $corner [expr {$stdcell_leakage($corner) * 1e6}] \
    [expr {$macro_leakage($corner) * 1e6}] [expr {($stdcell_leakage($corner) + $macro_leakage($corner)) * 1e6}]]
}
puts "macro leakage at SS and FF is the typical view's figure"

set typical_uw [expr {$stdcell_leakage(TT) * 1e6}]
if {$typical_uw <= 0} {
  fail "standard-cell leakage at TT is $typical_uw uW"
}
set cut [expr {round(1000.0 * (1.0 - $typical_uw / $baseline_uw)) / 10.0}]
set verdict [expr {$cut >= $min_cut ? "PASS" : "FAIL"}]
puts [format "stdcell_leakage_cut_pct %.1f min %s %s (TT %.2f uW, release 1.1 %.2f uW)" \
  $cut $min_cut $verdict $typical_uw $baseline_uw]
if {$verdict ne "PASS"} {
  exit 1
}
