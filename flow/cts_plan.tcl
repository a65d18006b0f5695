# SRAM clock pins off the tree build
# The tree builder gives macros a tree of their own, which reaches the banks
# well ahead of the registers around them. Their clock pins are taken off here
# and hung on a leaf of the register tree once it is built (post_cts_repair.tcl).
# Where a bank clock gate drives the pin, the gate's clock pin is taken off
# instead: alone on the gates' tree it would reach its bank two levels ahead
# of the bank's registers.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/clk is unconnected before the clock tree"
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gate [$driver getInst]
    set pin [$gate findITerm CLK]
    set net [$pin getNet]
    lappend ::sram_clock_pins [list [$inst getName] [$gate getName] [$net getName]]
  } else {
    lappend ::sram_clock_pins [list [$inst getName] "" [$net getName]]
  }
  $pin disconnect
}
puts "cts_plan: [llength $::sram_clock_pins] SRAM clock pins held back from the tree"

source [file join [file dirname [info script]] scan_en_tap.tcl]
