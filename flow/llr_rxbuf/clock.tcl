source flow/lib/upper_tree.tcl

set block [ord::get_db_block]
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
set tap_x [lindex [iterm_point $clock_port] 0]

foreach inst [instances_of ICGx1_ASAP7_75t_R] {
  $inst swapMaster [[ord::get_db] findMaster $::env(CTS_GATE_MASTER)]
}

# macro row
set row_bottom 1e18
set row_top 0
foreach macro [macro_rectangles] {
  lassign $macro x0 y0 x1 y1
  set row_bottom [expr {min($row_bottom, $y0)}]
  set row_top [expr {max($row_top, $y1)}]
}

# regions
# Every free rectangle is cut at the middle of the gaps between the slices,
# which stand over the channel partitions.
set slice_width $::env(FLOOR_SLICE_WIDTH)
set slice_gap $::env(FLOOR_SLICE_GAP)
set slice_pitch [expr {$slice_width + $slice_gap}]
set cuts {}
foreach slice {1 2 3} {
  lappend cuts [expr {$slice * $slice_pitch - $slice_gap / 2}]
}
set ::region_names {}
foreach rectangle [free_rectangles $cuts 2.0] {
  lassign $rectangle x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set slice [expr {min(3, max(0, int(($x + $slice_gap / 2) / $slice_pitch)))}]
  set centre [expr {$slice * $slice_pitch + $slice_width / 2}]
  if {$y < $row_bottom} {
    set kind south
  } elseif {$y > $row_top} {
    set kind north
  } elseif {$x0 < $centre && $x1 > $centre} {
    set kind middle
  } elseif {$x < $centre} {
    set kind west
  } else {
    set kind east
  }
  set name slice${slice}_$kind
  if {$name in $::region_names} {
    error "clock: two regions named $name"
  }
  lappend ::region_names $name
  set ::region_box($name) $rectangle
  puts [format "clock: region %-14s x %.2f to %.2f, y %.2f to %.2f" $name $x0 $x1 $y0 $y1]
}
foreach slice {0 1 2 3} {
  foreach kind {south north middle} {
    if {"slice${slice}_$kind" ni $::region_names} {
      error "clock: no region slice${slice}_$kind"
    }
  }
}
merge_small_regions $clock_net $::env(CTS_REGION_SINKS)

clone_clock_gates $::env(CTS_GATE_MASTER) $::env(CTS_GATE_SINKS) $::env(CTS_LEAF_SPAN) \
  {apply {{sink} {owner_region [sink_region $sink]}}}
detailed_placement

# upper tree
# An H along the south band takes the clock from the pin to the four slice
# centres with equal wires and buffers. At each slice centre the band and
# each side column get a buffer of their own, and a fourth one drives a
# riser on M5 up the middle column to the north band.
set ::upper_cells {}
set ::upper_nets {}
lassign $::region_box(slice0_south) x0 band_bottom x1 band_top
set band_y [expr {($band_bottom + $band_top) / 2}]
lassign $::region_box(slice0_north) x0 north_bottom x1 north_top
set north_y [expr {($north_bottom + $north_top) / 2}]
set centres {}
foreach slice {0 1 2 3} {
  lappend centres [expr {$slice * $slice_pitch + $slice_width / 2}]
}
set upper $::env(CTS_UPPER_BUFFER)
set span $::env(CTS_UPPER_SPAN)
# Each arm of the H has a root of its own above the pin, because the repair
# of long clock nets counts a net's whole length and cut one arm of a
# shared root net and not the other.
foreach side {west east} pair {{0 1} {2 3}} {
  set root [add_upper_buffer upper_root_$side $upper $clock_net $tap_x $band_y]
  set node_x [expr {([lindex $centres [lindex $pair 0]] + [lindex $centres [lindex $pair 1]]) / 2}]
  set arm [repeated_run upper_h_$side $upper $root [list $tap_x $band_y] [list $node_x $band_y] $span]
  set node [add_upper_buffer upper_h_$side $upper [lindex $arm end 0] $node_x $band_y]
  foreach slice $pair {
    set centre [lindex $centres $slice]
    set arm [repeated_run upper_arm_$slice $upper $node [list $node_x $band_y] [list $centre $band_y] $span]
    set riser [add_upper_buffer upper_riser_$slice $upper [lindex $arm end 0] $centre $band_y]
    set riser [repeated_run upper_riser_$slice $upper $riser [list $centre $band_y] [list $centre $north_y] $span]
    foreach region $::region_names {
      if {![string match slice${slice}_* $region]} continue
      lassign $::region_box($region) x0 y0 x1 y1
      set kind [lindex [split $region _] 1]
      switch $kind {
        middle {
          set y [expr {($y0 + $y1) / 2}]
          add_branch $region [segment_at $riser $centre $y] $centre $y
        }
        north {
          add_branch $region [segment_at $riser $centre $north_y] $centre $north_y
        }
        default {
          add_branch $region [add_upper_buffer upper_${kind}_$slice $upper [lindex $arm end 0] $centre $band_y] \
            $centre $band_y
        }
      }
    }
  }
}
puts "clock: [llength $::upper_cells] upper-tree buffers"
legalize_upper_tree

move_sinks $clock_net
buffer_gate_enables $::env(CTS_ENABLE_BUFFER)
build_region_trees
apply_upper_rule
