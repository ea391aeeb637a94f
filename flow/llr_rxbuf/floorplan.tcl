source flow/lib/common.tcl
source flow/lib/scan.tcl
load_netlist

# outline
set margin $::env(FLOOR_CORE_MARGIN)
set slice_width $::env(FLOOR_SLICE_WIDTH)
set slice_pitch [expr {$slice_width + $::env(FLOOR_SLICE_GAP)}]
set die_width [expr {3 * $slice_pitch + $slice_width}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height $::env(FLOOR_CORE_HEIGHT)
lassign [netlist_area] cell_area macro_area
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_TCL)
report_start_utilization $cell_area $macro_area $core_width $core_height

# slice macros
# A slice's four macros hold one 512-bit row, two back-to-back pairs in the
# middle of the slice, with the write gather below and the read above them.
set macro_width [ord::dbu_to_microns [dbu_master_width fakeram_256x128]]
set macro_height [ord::dbu_to_microns [dbu_master_height fakeram_256x128]]
set pair_width [expr {2 * $macro_width}]
set free_width [expr {$slice_width - 2 * $pair_width}]
set row_y [snap [expr {$margin + ($core_height - $macro_height) / 2}] 2.16]
foreach slice {0 1 2 3} {
  set banks {}
  foreach bank {0 1 2 3} {
    lappend banks [lindex [get_macros [format {u_slice%d\.g_bank\[%d\]\.} $slice $bank]] 0]
  }
  if {"" in $banks} {
    error "floorplan: slice $slice does not have four fakeram_256x128 banks"
  }
  set slice_x [expr {$slice * $slice_pitch}]
  place_pair [lindex $banks 0] [lindex $banks 1] [snap [expr {$slice_x + $free_width / 4}] 0.432] $row_y
  place_pair [lindex $banks 2] [lindex $banks 3] [snap [expr {$slice_x + 3 * $free_width / 4 + $pair_width}] 0.432] $row_y
}
if {[llength [instances_of fakeram_256x128]] != 16} {
  error "floorplan: expected sixteen fakeram_256x128"
}

# channel pins
# Each slice's pins lie exactly over the matching pins of its channel's north
# edge, and the host receive pins over the slice on the north edge.
set control_share [expr {$::env(FLOOR_CONTROL_SHARE) / 100.0}]
foreach slice {0 1 2 3} {
  set slice_x [expr {$slice * $slice_pitch}]
  set from [expr {$slice_x + $slice_width * $control_share}]
  set to [expr {$slice_x + $slice_width}]
  set centre [expr {$slice_x + $slice_width / 2}]
  set buffer [concat [bus rxq${slice}_valid] [bus rxq${slice}_last] [bus rxq${slice}_drop] [bus rxq${slice}_prio*] \
    [bus pfc${slice}_*] [bus credit${slice}_*]]
  place_ports_around [pin_slots {} $buffer {} [bus rxq${slice}_data*]] south $from $to $centre
  set host [concat [bus host_rx${slice}_valid] [bus host_rx${slice}_last] [bus host_rx${slice}_prio*] [bus host_rx${slice}_ready]]
  set host [pin_slots {} $host {} [bus host_rx${slice}_data*]]
  place_ports_around $host north $from $to $centre
}

# control pins, reset and clock
# The registers come from the west strip of the top, and the clock pin is
# the partition's tap at the middle of the south edge. The reset pin stands
# beside it, in the gap between slices 1 and 2, so that no slice's reset
# register is more than half the partition from it: from the west edge,
# slice 2's register missed setup by 31.6 ps in rxbuf-23, 250 um from the
# pin within the input budget.
set control [concat [bus cfg_*] [bus scan_en] [bus test_mode] [bus scan_in*] [bus scan_out*]]
place_ports_along $control west 0 $die_height
place_ports_along [bus core_clk] south [expr {$die_width / 2 - 0.5}] [expr {$die_width / 2 + 0.5}]
place_ports_along [bus rst_n] south [expr {$die_width / 2 + 2.0}] [expr {$die_width / 2 + 3.0}]

# taps
tapcell -distance $::env(FLOOR_TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(FLOOR_MACRO_HALO) -halo_width_y $::env(FLOOR_MACRO_HALO)

# scan flops
scan_swap

save_stage 2_1_floorplan
