source flow/lib/common.tcl
source flow/lib/scan.tcl
load_netlist

# outline
set margin $::env(FLOOR_CORE_MARGIN)
set core_width $::env(FLOOR_CORE_WIDTH)
set core_height $::env(FLOOR_CORE_HEIGHT)
lassign [netlist_area] cell_area macro_area
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_TCL)
report_start_utilization $cell_area $macro_area $core_width $core_height

# replay macros
# The low halves of the three banks face one logic column and the high halves
# another, so that the write fan-out and the read mux of every bit stay within
# one column. Horizontal wires cannot cross a macro below M5. Bank 0 stands at
# the two edges of the north row with its pins facing inwards, bank 1 back to
# back in the middle of the north row, and bank 2 under it in the south row.
set low {}
set high {}
foreach bank {0 1 2} {
  lappend low [lindex [get_macros [format {g_bank\[%d\]\.u_low} $bank]] 0]
  lappend high [lindex [get_macros [format {g_bank\[%d\]\.u_high} $bank]] 0]
}
set ring [lindex [instances_of fakeram7_256x32] 0]
if {[llength [instances_of fakeram_256x128]] != 6 || "" in [concat $low $high] || $ring eq ""} {
  error "floorplan: expected three replay banks of two fakeram_256x128 and one fakeram7_256x32"
}
set macro_width [ord::dbu_to_microns [dbu_master_width fakeram_256x128]]
set macro_height [ord::dbu_to_microns [dbu_master_height fakeram_256x128]]
set north_y [snap [expr {$margin + $core_height - $::env(FLOOR_NORTH_BAND) - $macro_height}] 2.16]
set south_y [snap [expr {$margin + $::env(FLOOR_SOUTH_BAND)}] 2.16]
if {$north_y - $south_y - $macro_height < $::env(FLOOR_ROW_GAP)} {
  error "floorplan: core height [format %.2f $core_height] leaves less than $::env(FLOOR_ROW_GAP) um between the macro rows"
}
set west_x [expr {ceil($margin / 0.432) * 0.432}]
set east_x [expr {floor(($margin + $core_width - $macro_width) / 0.432) * 0.432}]
set column [expr {($east_x - $west_x - 3 * $macro_width) / 2}]
set centre_x [snap [expr {$west_x + $macro_width + $column}] 0.432]
place_macro -macro_name [[lindex $low 0] getName] -location [list $west_x $north_y] -orientation MY -exact
place_macro -macro_name [[lindex $high 0] getName] -location [list $east_x $north_y] -orientation R0 -exact
[lindex $low 0] setPlacementStatus FIRM
[lindex $high 0] setPlacementStatus FIRM
place_pair [lindex $low 1] [lindex $high 1] $centre_x $north_y
place_pair [lindex $low 2] [lindex $high 2] $centre_x $south_y
puts "macros: columns [format %.2f [expr {$centre_x - $west_x - $macro_width}]] and [format %.2f [expr {$east_x - $centre_x - 2 * $macro_width}]] um"

# descriptor ring
# It stands at the east edge of the south row with its pins facing west,
# towards the replay controller in the high column.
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

# scan flops
scan_swap

save_stage 2_1_floorplan
