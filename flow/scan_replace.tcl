# Every plain flop becomes a scan flop of the same drive, with its scan enable
# on scan_en and its scan input left open until the chains are stitched after
# global placement. Registers on the raw clock pins are the clock
# controllers' own state, and the reset synchronizers use flops with
# asynchronous reset, so neither is scanned.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set replaced 0
set kept 0
foreach inst $flops {
  set clock [[$inst findITerm CLK] getNet]
  if {[llength [$clock getBTerms]] > 0} {
    incr kept
    continue
  }
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr replaced
}

utl::info FLW 10 "scan replace: $replaced flops to SDFH, $kept clock controller flops kept"
