# scan_en tap for the clock controllers
# Placement buffers scan_en as one tree for every scan flop and clock gate,
# which leaves the controllers' scan_en synchronizers and scan leg gates
# 1.1 ns from the pin, over their bound in shift mode. Their pins move onto
# a buffer of their own, driven from the pin's net and placed halfway to them.
proc scan_enable_loads {net} {
  set loads {}
  foreach load [$net getITerms] {
    if {[$load getIoType] ne "INPUT"} continue
    set inst [$load getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend loads {*}[scan_enable_loads [[$inst getFirstOutput] getNet]]
    } else {
      lappend loads $load
    }
  }
  return $loads
}

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set tapped {}
foreach load [scan_enable_loads $scan_enable] {
  if {[string match {u_c*_occ/*} [[$load getInst] getName]]} {
    lappend tapped $load
  }
}
if {[llength $tapped] == 0} {
  error "scan_en reaches no pin of the clock controllers"
}

set sum_x 0
set sum_y 0
foreach load $tapped {
  lassign [[$load getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set tap_x [expr {([$pin_box xMin] + $sum_x / [llength $tapped]) / 2}]
set tap_y [expr {([$pin_box yMin] + $sum_y / [llength $tapped]) / 2}]

set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_en_occ_tap]
$tap setLocation $tap_x $tap_y
$tap setPlacementStatus PLACED
set tap_net [odb::dbNet_create $block scan_en_occ]
[$tap findITerm A] connect $scan_enable
[$tap findITerm Y] connect $tap_net
foreach load $tapped {
  $load disconnect
  $load connect $tap_net
  puts "scan_en_tap: [[$load getInst] getName]/[[$load getMTerm] getName] on scan_en_occ"
}
global_connect
