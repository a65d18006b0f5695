# Every second standard cell turned to its SLVT twin, half the cells against
# the 32% limit.
read_db $::env(CASE_DB)
set db [ord::get_db]
set lef [odb::read_lef $db $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} continue
  if {[incr index] % 2} continue
  set master [$db findMaster $twin]
  if {$master ne "NULL"} {
    $inst swapMaster $master
  }
}
write_db $::env(CASE_OUT)
