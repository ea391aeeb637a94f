# A placed top with the first channel partition moved 3 um west, which widens
# the channel to its neighbour past 12 um.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_db $::env(OUT)/3_place.odb
set partition [[ord::get_db_block] findInst u_channel0]
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation [expr {$x - [ord::microns_to_dbu 3]}] $y
$partition setPlacementStatus FIRM
write_db $::env(CHECK_DATABASE)
