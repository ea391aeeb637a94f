# A top whose clock tree has one channel's arm buffer cut down to the
# smallest size, which the tap arrival report must reject.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_db $::env(OUT)/4_cts.odb
set arm [[ord::get_db_block] findInst htree_arm_u_channel2]
$arm swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
write_db $::env(TAP_DATABASE)
