source flow/lib/upper_tree.tcl

set block [ord::get_db_block]
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
set tap_x [lindex [iterm_point $clock_port] 0]
set core [$block getCoreArea]
set core_top [microns [$core yMax]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

foreach inst [instances_of ICGx1_ASAP7_75t_R] {
  $inst swapMaster [[ord::get_db] findMaster $::env(CTS_GATE_MASTER)]
}

# macro rows
set rows {}
foreach macro [macro_rectangles] {
  lassign $macro x0 y0 x1 y1
  if {![dict exists $rows $y0] || [dict get $rows $y0] < $y1} {
    dict set rows $y0 $y1
  }
}
if {[dict size $rows] != 2} {
  error "clock: expected two macro rows, found [dict size $rows]"
}
lassign [lsort -real [dict keys $rows]] south_bottom north_bottom
set south_top [dict get $rows $south_bottom]
set north_top [dict get $rows $north_bottom]

# regions
# The bands and the gap between the rows are cut at the clock pin, so that
# each half hangs on the spine of its side.
set ::region_names {}
foreach rectangle [free_rectangles [list $tap_x] 2.0] {
  lassign $rectangle x0 y0 x1 y1
  set y [expr {($y0 + $y1) / 2}]
  if {$y > $north_top} {
    set kind north
  } elseif {$y > $north_bottom} {
    set kind column
  } elseif {$y > $south_top} {
    set kind gap
  } elseif {$y > $south_bottom} {
    set kind block
  } else {
    set kind south
  }
  set name ${kind}_[expr {($x0 + $x1) / 2 < $tap_x ? "west" : "east"}]
  if {$name in $::region_names} {
    error "clock: two regions named $name"
  }
  lappend ::region_names $name
  set ::region_box($name) $rectangle
  puts [format "clock: region %-12s x %.2f to %.2f, y %.2f to %.2f" $name $x0 $x1 $y0 $y1]
}
foreach name {column_west column_east north_west north_east south_west south_east} {
  if {$name ni $::region_names} {
    error "clock: no region $name"
  }
}
merge_small_regions $clock_net $::env(CTS_REGION_SINKS)

clone_clock_gates $::env(CTS_GATE_MASTER) $::env(CTS_GATE_SINKS) $::env(CTS_LEAF_SPAN) \
  {apply {{sink} {owner_region [sink_region $sink]}}}
detailed_placement

# upper tree
# Two matched arms run along the north band from the clock pin to the
# column centre lines, and a spine on M5 runs down each column, over the gap
# and through the south-row block to the south band. No wire of it crosses
# a macro.
set ::upper_cells {}
set ::upper_nets {}
set band_y [expr {([lindex $::region_box(north_west) 1] + $core_top) / 2}]
lassign $::region_box(south_west) x0 south_y0 x1 south_y1
set south_y [expr {($south_y0 + $south_y1) / 2}]
set root [add_upper_buffer upper_root $::env(CTS_UPPER_BUFFER) $clock_net $tap_x [expr {$core_top - $row_height}]]
foreach side {west east} {
  lassign $::region_box(column_$side) x0 y0 x1 y1
  set spine_x [expr {($x0 + $x1) / 2}]
  set arm [add_upper_buffer upper_arm_$side $::env(CTS_UPPER_BUFFER) $root $spine_x $band_y]
  set spine [repeated_run upper_spine_$side $::env(CTS_UPPER_BUFFER) $arm [list $spine_x $band_y] \
    [list $spine_x $south_y] $::env(CTS_UPPER_SPAN)]
  foreach region $::region_names {
    if {![string match *_$side $region]} continue
    lassign $::region_box($region) x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    add_branch $region [segment_at $spine $spine_x $y] $spine_x $y
  }
}
puts "clock: [llength $::upper_cells] upper-tree buffers"
legalize_upper_tree

move_sinks $clock_net
buffer_gate_enables $::env(CTS_ENABLE_BUFFER)
build_region_trees
apply_upper_rule
