# A placed channel with the SI pin of one chain flop cut loose, which the
# floorplan check must reject.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_db $::env(OUT)/3_place.odb
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
set flop [[ord::get_db_block] findInst [lindex [lsort $flops] [expr {[llength $flops] / 2}]]]
puts "cut SI of [$flop getName]"
[$flop findITerm SI] disconnect
write_db $::env(CHECK_DATABASE)
