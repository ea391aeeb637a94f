# A placed channel with every second standard cell removed, so that its
# utilization lies well below the starting 53%.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_db $::env(OUT)/3_place.odb
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  if {[incr index] % 2} {
    odb::dbInst_destroy $inst
  }
}
write_db $::env(CHECK_DATABASE)
