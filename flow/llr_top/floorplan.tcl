source flow/lib/common.tcl
source flow/lib/scan.tcl
load_netlist

# partitions
set channels {}
foreach channel {0 1 2 3} {
  lappend channels [[ord::get_db_block] findInst u_channel$channel]
}
set rxbuf [[ord::get_db_block] findInst u_rxbuf]
if {"NULL" in $channels || $rxbuf eq "NULL"} {
  error "floorplan: the top needs u_channel0 to u_channel3 and u_rxbuf"
}
set channel_width [ord::dbu_to_microns [dbu_master_width llr_channel]]
set channel_height [ord::dbu_to_microns [dbu_master_height llr_channel]]
set rxbuf_width [ord::dbu_to_microns [dbu_master_width llr_rxbuf]]
set rxbuf_height [ord::dbu_to_microns [dbu_master_height llr_rxbuf]]
set channel_pitch [expr {$channel_width + $::env(FLOOR_PARTITION_GAP)}]
if {abs(3 * $channel_pitch + $channel_width - $rxbuf_width) > 0.01} {
  error "floorplan: the buffer partition ([format %.3f $rxbuf_width] um) does not span the four channels"
}

# outline
# The channels stand in channel order along the south edge, east of the west
# strip. The buffer partition stands over them, past the station channel.
set margin $::env(FLOOR_EDGE_MARGIN)
set core_margin $::env(FLOOR_CORE_MARGIN)
set halo $::env(FLOOR_BLOCK_HALO)
set west [snap [expr {$::env(FLOOR_WEST_STRIP) + $::env(FLOOR_PARTITION_GAP)}] 0.432]
set south [expr {$core_margin + $::env(FLOOR_PORT_STRIP) + $halo}]
set station_y [expr {$south + $channel_height}]
set rxbuf_y [expr {floor(($station_y + $::env(FLOOR_STATION_CHANNEL)) / 2.16) * 2.16}]
set die_width [expr {2 * $core_margin + ceil(($west + $rxbuf_width + $margin - 2 * $core_margin) / 0.054) * 0.054}]

# port strips
# The north and south strips hold the port buffers of the pins over the
# partitions. Their M5 straps reach the supply only where an M8 strap
# crosses, so the north strip grows until it holds a whole M8 strap.
set strip_bottom [expr {$rxbuf_y + $rxbuf_height + $halo}]
lassign $::env(FLOOR_M8_STRAPS) strap_pitch strap_offset strap_width
set strap_offset [expr {$core_margin + $strap_offset}]
set strap [expr {$strap_offset + ceil(($strip_bottom - $strap_offset) / $strap_pitch) * $strap_pitch}]
set core_top [expr {max($strip_bottom + $::env(FLOOR_PORT_STRIP), $strap + $strap_width + 0.27)}]
set core_top [expr {$core_margin + ceil(($core_top - $core_margin) / 0.54) * 0.54}]
set die_height [expr {$core_top + $core_margin}]
if {$strap_offset + $strap_width > $core_margin + $::env(FLOOR_PORT_STRIP)} {
  error "floorplan: the first M8 strap at [format %.3f $strap_offset] um misses the south port strip"
}
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(TRACKS_TCL)
puts "outline: die [format %.3f $die_width] x [format %.3f $die_height] um, station channel [format %.2f [expr {$rxbuf_y - $station_y}]] um, port strips [format %.2f [expr {$south - $core_margin - $halo}]] and [format %.2f [expr {$core_top - $strip_bottom}]] um"

foreach channel {0 1 2 3} {
  set inst [lindex $channels $channel]
  place_macro -macro_name [$inst getName] -location [list [expr {$west + $channel * $channel_pitch}] $south] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
place_macro -macro_name [$rxbuf getName] -location [list $west $rxbuf_y] -orientation R0 -exact
$rxbuf setPlacementStatus FIRM

# pcs pins
# Each channel's pins lie under the matching pins of its partition.
foreach channel {0 1 2 3} {
  set from [expr {$west + $channel * $channel_pitch}]
  set pcs [concat [bus pcs_rx${channel}_valid] [bus pcs_rx${channel}_cw_start] [bus pcs_rx${channel}_uncorr] \
    [bus pcs_tx${channel}_valid] [bus pcs_tx${channel}_cw_start] \
    [interleave [bus pcs_rx${channel}_data*] [bus pcs_tx${channel}_data*]]]
  place_ports_along $pcs south $from [expr {$from + $channel_width}]
}

# host pins
# Transmit pins lie over the channel's host pins and receive pins over the
# buffer slice's, in the slots that both partitions use.
set control_share [expr {$::env(FLOOR_CONTROL_SHARE) / 100.0}]
foreach channel {0 1 2 3} {
  set from [expr {$west + $channel * $channel_pitch}]
  set transmit [concat [bus host_tx${channel}_valid] [bus host_tx${channel}_last] [bus host_tx${channel}_prio*] \
    [bus host_tx${channel}_ready] [bus host_tx${channel}_pause*]]
  set receive [concat [bus host_rx${channel}_valid] [bus host_rx${channel}_last] [bus host_rx${channel}_prio*] [bus host_rx${channel}_ready]]
  set host [pin_slots $transmit $receive [bus host_tx${channel}_data*] [bus host_rx${channel}_data*]]
  place_ports_around $host north [expr {$from + $channel_width * $control_share}] [expr {$from + $channel_width}] \
    [expr {$from + $channel_width / 2}]
}

# axi, reset and test pins
set west_ports [concat [bus s_axi_*] [bus axi_clk_out] [bus core_rst_n] [bus axi_rst_n] \
  [bus scan_en] [bus test_mode] [bus scan_in*] [bus scan_out*]]
place_ports_along $west_ports west [expr {0.2 * $die_height}] [expr {0.8 * $die_height}]

# clock
# The core clock enters at the south-west corner, where the PCS sits.
place_ports_along [bus core_clk] south 1.0 3.0

# taps
tapcell -distance $::env(FLOOR_TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(FLOOR_BLOCK_HALO) -halo_width_y $::env(FLOOR_BLOCK_HALO)

# scan flops
scan_swap

save_stage 2_1_floorplan
