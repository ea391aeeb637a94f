source flow/lib/common.tcl
load_netlist

# outline
set margin $::env(FLOOR_CORE_MARGIN)
set core_width $::env(FLOOR_CORE_WIDTH)
lassign [netlist_area] cell_area macro_area
set core_area [expr {($cell_area + $macro_area) / ($::env(FLOOR_UTILIZATION) / 100.0)}]
set core_height [snap [expr {$core_area / $core_width}] 2.16]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_TCL)
puts "outline: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2, core [format %.3f $core_width] x [format %.3f $core_height] um"

# replay banks
# Banks 0 and 1 sit side by side in the north row, bank 2 alone in the south
# row, so the write pins face the host band and the read pins the pcs band.
set replay {}
foreach bank {0 1 2} {
  lappend replay [lindex [get_macros [format {g_bank\[%d\]\.u_low} $bank]] 0]
  lappend replay [lindex [get_macros [format {g_bank\[%d\]\.u_high} $bank]] 0]
}
set ring [lindex [instances_of fakeram7_256x32] 0]
if {[llength [instances_of fakeram_256x128]] != 6 || "" in $replay || $ring eq ""} {
  error "floorplan: expected three replay banks of two fakeram_256x128 and one fakeram7_256x32"
}
set macro_width [ord::dbu_to_microns [[[lindex $replay 0] getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[[lindex $replay 0] getMaster] getHeight]]
set pair_width [expr {2 * $macro_width}]
set free_width [expr {$core_width - 2 * $pair_width}]
set north_y [snap [expr {$margin + $core_height - $::env(FLOOR_NORTH_BAND) - $macro_height}] 2.16]
set south_y [snap [expr {$margin + $::env(FLOOR_SOUTH_BAND)}] 2.16]
if {$north_y - $south_y - $macro_height < $::env(FLOOR_ROW_GAP)} {
  error "floorplan: core height [format %.2f $core_height] leaves less than $::env(FLOOR_ROW_GAP) um between the macro rows"
}
place_pair [lindex $replay 0] [lindex $replay 1] [snap [expr {$margin + $free_width / 4}] 0.432] $north_y
place_pair [lindex $replay 2] [lindex $replay 3] [snap [expr {$margin + 3 * $free_width / 4 + $pair_width}] 0.432] $north_y
place_pair [lindex $replay 4] [lindex $replay 5] [snap [expr {$margin + ($core_width - $pair_width) / 2}] 0.432] $south_y

# descriptor ring
# It stands at the east edge of the south row with its pins facing west,
# towards the replay controller beside bank 2.
set ring_width [ord::dbu_to_microns [[$ring getMaster] getWidth]]
set ring_x [snap [expr {$margin + $core_width - $ring_width - $::env(FLOOR_MACRO_HALO)}] 0.432]
place_macro -macro_name [$ring getName] -location [list $ring_x $south_y] -orientation R0 -exact
$ring setPlacementStatus FIRM

# pcs pins
set die_width [expr {$core_width + 2 * $margin}]
set pcs [concat [bus pcs_rx_valid] [bus pcs_rx_cw_start] [bus pcs_rx_uncorr] [bus pcs_tx_valid] [bus pcs_tx_cw_start] \
  [interleave [bus pcs_rx_data*] [bus pcs_tx_data*]]]
place_ports_along $pcs south 0 $die_width

# host and buffer pins
# The clock pin is the partition's tap at the middle of the north edge.
set control [concat [bus rst_n] [bus init_tag*] [bus cfg_*] [bus stat_event*] [bus link_up] \
  [bus scan_en] [bus test_mode] [bus scan_in*] [bus scan_out*]]
set control_end [expr {$die_width * $::env(FLOOR_CONTROL_SHARE) / 100.0}]
place_ports_along $control north 0 $control_end
set host [concat [bus host_tx_valid] [bus host_tx_last] [bus host_tx_prio*] [bus host_tx_ready] [bus host_tx_pause*]]
set buffer [concat [bus rxq_valid] [bus rxq_last] [bus rxq_drop] [bus rxq_prio*] [bus pfc_*] [bus credit_*]]
set traffic [pin_slots $host $buffer [bus host_tx_data*] [bus rxq_data*]]
place_ports_around $traffic north $control_end $die_width [expr {$die_width / 2}]
place_ports_along [bus core_clk] north [expr {$die_width / 2 - 0.5}] [expr {$die_width / 2 + 0.5}]

# taps
tapcell -distance $::env(FLOOR_TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(FLOOR_MACRO_HALO) -halo_width_y $::env(FLOOR_MACRO_HALO)

save_stage 2_1_floorplan
