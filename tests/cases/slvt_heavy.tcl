# A placed channel with every second standard cell swapped to its SLVT twin,
# so that half the cells are SLVT.
read_db $::env(OUT)/3_place.odb
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem]} continue
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin ne "NULL" && [incr index] % 2} {
    $inst swapMaster $twin
  }
}
write_db $::env(SHARES_DATABASE)
