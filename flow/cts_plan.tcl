# SRAM clock pins off the tree build
# The tree builder gives macros a tree of their own, which reaches the banks
# well ahead of the registers around them. Their clock pins are taken off here
# and hung on a leaf of the register tree once it is built (post_cts_repair.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/clk is unconnected before the clock tree"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "cts_plan: [llength $::sram_clock_pins] SRAM clock pins held back from the tree"

source [file join [file dirname [info script]] scan_en_tap.tcl]
