source flow/llr_top/clock_arrival.tcl

proc pin_centre {object} {
  set box [$object getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc centroid {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [mean $xs] [mean $ys]]
}

# cell centred on the nearest row, on the site grid
proc place_at {inst x y} {
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set best ""
  set nearest 1e18
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
    if {$dx + $dy < $nearest} {
      set nearest [expr {$dx + $dy}]
      set best $row
    }
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set left [expr {[$box xMin] + round(($x - $width / 2 - [$box xMin]) / double($site)) * $site}]
  set left [expr {max([$box xMin], min($left, [$box xMax] - $width))}]
  $inst setOrient [$best getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus PLACED
}

# a clock buffer on a net, at a point, with a new output net of its own name
proc add_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_at $inst $x $y
  return $output
}

# The mux is held against repair and is let go for the move.
proc move_loads {iterms net} {
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
  }
}

# point at a distance along a path of {x y} corners
proc point_along {path distance} {
  foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
    lassign $start x0 y0
    lassign $end x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length || $end eq [lindex $path end]} {
      set share [expr {$length > 0 ? min($distance / $length, 1.0) : 0.0}]
      return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $length}]
  }
}

# distance along a path of straight segments to its point nearest a point
proc distance_along {path x y} {
  set best 1e18
  set found 0.0
  set walked 0.0
  foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
    lassign $start x0 y0
    lassign $end x1 y1
    set near_x [expr {max(min($x, max($x0, $x1)), min($x0, $x1))}]
    set near_y [expr {max(min($y, max($y0, $y1)), min($y0, $y1))}]
    set gap [expr {abs($x - $near_x) + abs($y - $near_y)}]
    if {$gap < $best} {
      set best $gap
      set found [expr {$walked + abs($near_x - $x0) + abs($near_y - $y0)}]
    }
    set walked [expr {$walked + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $found
}

# a branch's delay cells, spread evenly from take-off to root
proc set_delays {branch count input root delays cell} {
  set block [ord::get_db_block]
  foreach inst $delays {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  lassign [pin_centre [[$input getFirstOutput] getInst]] x0 y0
  lassign [pin_centre $root] x1 y1
  set path [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  [$root findITerm A] disconnect
  set net $input
  set delays {}
  for {set index 1} {$index <= $count} {incr index} {
    set name branch_${branch}_delay_$index
    set net [add_buffer $name $cell $net {*}[point_along $path [expr {$index * $length / ($count + 1)}]]]
    lappend delays [$block findInst $name]
  }
  [$root findITerm A] connect $net
  return $delays
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc mean_arrival {iterms register_pins} {
  set values {}
  foreach iterm $iterms {
    lappend values [clock_arrival [dict get $register_pins $iterm] slow core_clk]
  }
  return [mean $values]
}

proc partition_mean {taps} {
  set values {}
  foreach tap $taps {
    lappend values [lindex [partition_arrival $tap slow] 0]
  }
  return [mean $values]
}

# Arrival error of a branch at the slow corner, in ps. The divider's branch
# brings the AXI registers to the partitions' mean, and the forwarded clock
# follows the AXI registers. The test clock input of the mux matches the
# divided clock at the mux, so that the AXI registers keep their latency in
# shift mode.
proc branch_error {branch target register_pins members axi_sinks mux gate root} {
  switch $branch {
    divider - port {
      set values {}
      foreach iterm $axi_sinks {
        lappend values [divided_arrival [dict get $register_pins $iterm] $gate]
      }
      if {$branch eq "divider"} {
        return [expr {$target - [mean $values]}]
      }
      return [expr {[mean $values] - [divided_arrival [sta_pin [$root findITerm Y]] $gate]}]
    }
    test {
      return [expr {[divided_arrival [sta_pin [$mux findITerm B1]] $gate] \
        - [clock_arrival [sta_pin [$mux findITerm A1]] slow core_clk]}]
    }
  }
  return [expr {$target - [mean_arrival $members $register_pins]}]
}

set block [ord::get_db_block]
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]

# partitions, registers and the test clock input
set channel_taps {}
set buffer_tap ""
set sinks {}
set test_inputs {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "llr_rxbuf"} {
    set buffer_tap $iterm
  } elseif {[$master isBlock]} {
    lappend channel_taps $iterm
  } elseif {[$master isSequential]} {
    lappend sinks $iterm
  } else {
    lappend test_inputs $iterm
  }
}
set channel_taps [lmap entry [lsort -real -index 0 [lmap tap $channel_taps {
  list [lindex [pin_centre $tap] 0] $tap
}]] {lindex $entry 1}]
if {[llength $channel_taps] != 4 || $buffer_tap eq "" || [llength $test_inputs] != 1} {
  error "clock: expected four channel taps, one buffer partition tap and one test clock input on core_clk"
}
set all_taps [concat $channel_taps [list $buffer_tap]]

# divider register and test clock mux
set mux [[lindex $test_inputs 0] getInst]
set divider_gate [sta::sta_to_db_inst [get_cells -of_objects [get_property [get_clocks axi_clk] sources]]]
set divider_clock ""
set pending [list $divider_gate]
set seen {}
while {[llength $pending] && $divider_clock eq ""} {
  set inst [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || $net in $seen} continue
    lappend seen $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {![[$source getMaster] isSequential]} {
      lappend pending $source
      continue
    }
    foreach sink $sinks {
      if {[$sink getInst] eq $source} {
        set divider_clock $sink
      }
    }
  }
}
if {$divider_clock eq ""} {
  error "clock: the divider register is not on core_clk"
}
set axi_net [[$mux findITerm Y] getNet]
set axi_sinks {}
foreach iterm [$axi_net getITerms] {
  if {[[[$iterm getInst] getMaster] isSequential]} {
    lappend axi_sinks $iterm
  }
}

# test mode fan-out
# The port buffer beside the mux drives the mux select and, across the die,
# every partition's test_mode pin, which left 722 ps of slew at the select
# (run top-13). The partitions get a buffer of their own, so that repair
# can size their net while the held mux keeps a short one.
set mode_net [[$mux findITerm A2] getNet]
set mode_driver [[$mode_net getFirstOutput] getInst]
set mode_loads {}
foreach iterm [$mode_net getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
    lappend mode_loads $iterm
  }
}
set mode_partitions [odb::dbNet_create $block test_mode_partitions]
set mode_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] test_mode_partitions_buffer]
[$mode_buffer findITerm A] connect $mode_net
[$mode_buffer findITerm Y] connect $mode_partitions
foreach iterm $mode_loads {
  $iterm disconnect
  $iterm connect $mode_partitions
}
place_at $mode_buffer {*}[pin_centre $mode_driver]

# groups of the top's own registers
# Registers in the west strip form a south and a north group, and the rest
# join the channel tap nearest to them, in the station channel or north of
# the buffer partition. The host transmit registers that stand in the north
# port strip get branches of their own, because a leaf tree that reached
# them from the station channel took 81 ps in its last buffer at the fast
# corner, and their inputs missed hold by 110 ps (run top-12).
set taps_x [lmap tap $channel_taps {lindex [pin_centre $tap] 0}]
set west_edge [ord::dbu_to_microns [[[[lindex $channel_taps 0] getInst] getBBox] xMin]]
set north_edge [ord::dbu_to_microns [[[$buffer_tap getInst] getBBox] yMax]]
foreach name {strip station0 station1 station2 station3 north0 north1 north2 north3} {
  set group($name) {}
}
foreach iterm $sinks {
  if {$iterm eq $divider_clock} continue
  lassign [pin_centre $iterm] x y
  if {$x < $west_edge} {
    lappend group(strip) $iterm
    continue
  }
  set nearest 0
  foreach tap_x $taps_x index {0 1 2 3} {
    if {abs($x - $tap_x) < abs($x - [lindex $taps_x $nearest])} {
      set nearest $index
    }
  }
  lappend group([expr {$y > $north_edge ? "north" : "station"}]$nearest) $iterm
}
set group(strip) [lmap entry [lsort -real -index 0 [lmap iterm $group(strip) {
  list [lindex [pin_centre $iterm] 1] $iterm
}]] {lindex $entry 1}]
set half [expr {[llength $group(strip)] / 2}]
set group(strip_south) [lrange $group(strip) 0 [expr {$half - 1}]]
set group(strip_north) [lrange $group(strip) $half end]
set group(divider) [list $divider_clock]
set group(test) $test_inputs

# station channel
set channel_top 0
foreach tap $channel_taps {
  set channel_top [expr {max($channel_top, [[[$tap getInst] getBBox] yMax])}]
}
set channel_bottom [[[$buffer_tap getInst] getBBox] yMin]
set middle [ord::dbu_to_microns [expr {($channel_top + $channel_bottom) / 2}]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set low [expr {$middle - $row_height / 2}]
set high [expr {$middle + $row_height / 2}]

# H geometry
set centre_x [mean $taps_x]
set west_x [mean [lrange $taps_x 0 1]]
set east_x [mean [lrange $taps_x 2 3]]
set level1 [expr {$centre_x - $west_x}]
set level2 [expr {$west_x - [lindex $taps_x 0]}]
# The level 1 wire is cut by a repeater where the buffer partition's stub
# turns back, so that the stub folds onto itself with the same wires and
# buffers as a branch and ends under the buffer partition's pin.
set repeater [expr {($level1 + $level2) / 2}]
set fold_x [expr {$centre_x - $repeater + ($level1 - $repeater)}]
puts [format "clock: centre at %.3f um, level 1 %.2f um, level 2 %.2f um, repeater at %.2f um" \
  $centre_x $level1 $level2 $repeater]
puts [format "clock: buffer partition pin %.3f um east of the centre" \
  [expr {[lindex [pin_centre $buffer_tap] 0] - $centre_x}]]

# Every H-tree buffer is SLVT, because the 660 um from the corner pin to the
# taps take over 330 ps at the slow corner in LVT.
set tree_buffer BUFx12f_ASAP7_75t_SL
set buffer_width [ord::dbu_to_microns [[[ord::get_db] findMaster $tree_buffer] getWidth]]

# trunk
# The root stands at the pin, because the port's driving cell is weak.
lassign [pin_centre $clock_port] port_x port_y
set trunk_path [list [list $port_x $port_y] [list $port_x $low] [list $centre_x $low]]
set trunk_length [expr {abs($low - $port_y) + abs($centre_x - $port_x)}]
set trunk_span 120.0
set segments [expr {int(ceil($trunk_length / $trunk_span))}]
set trunk_nets [list [add_buffer htree_root $tree_buffer $clock_net $port_x $port_y]]
for {set index 1} {$index < $segments} {incr index} {
  lappend trunk_nets [add_buffer htree_trunk_$index $tree_buffer [lindex $trunk_nets end] \
    {*}[point_along $trunk_path [expr {$index * $trunk_length / $segments}]]]
}
set trunk [lindex $trunk_nets end]

# branches and stub
set west [add_buffer htree_west_centre $tree_buffer $trunk [expr {$centre_x - $buffer_width}] $low]
set east [add_buffer htree_east_centre $tree_buffer $trunk [expr {$centre_x + $buffer_width}] $low]
set stub [add_buffer htree_stub_centre $tree_buffer $trunk $centre_x $high]
set west [add_buffer htree_west_repeater $tree_buffer $west [expr {$centre_x - $repeater}] $low]
set east [add_buffer htree_east_repeater $tree_buffer $east [expr {$centre_x + $repeater}] $low]
set stub [add_buffer htree_stub_repeater $tree_buffer $stub [expr {$centre_x - $repeater}] $high]

# taps
# Each branch point carries three equal loads: the arm buffers of two taps
# and the take-off of the stations nearby. The stub's turn carries the
# buffer partition's arm buffer and the take-offs of the west strip. A tap
# buffer stands at each pin, because the router keeps a clock net on the
# clock layers only if it reaches no register or partition clock pin.
set branch_points [list \
  [lindex $channel_taps 0] $west $west_x -1 $low \
  [lindex $channel_taps 1] $west $west_x 1 $low \
  [lindex $channel_taps 2] $east $east_x -1 $low \
  [lindex $channel_taps 3] $east $east_x 1 $low \
  $buffer_tap $stub $fold_x 1 $high]
foreach {tap input x side y} $branch_points {
  set name [[$tap getInst] getName]
  set arm [add_buffer htree_arm_$name $tree_buffer $input [expr {$x + $side * $buffer_width}] $y]
  move_loads [list $tap] [add_buffer htree_tap_$name $tree_buffer $arm {*}[pin_centre $tap]]
}
set takeoff(west) [add_buffer htree_takeoff_west $tree_buffer $west $west_x $low]
set takeoff(east) [add_buffer htree_takeoff_east $tree_buffer $east $east_x $low]
set takeoff(strip_south) [add_buffer htree_takeoff_strip_south $tree_buffer $stub $fold_x $high]
set takeoff(strip_north) [add_buffer htree_takeoff_strip_north $tree_buffer $stub \
  [expr {$fold_x - $buffer_width}] $high]

# The divider register is clocked early enough that the AXI registers behind
# its clock-to-output, the gate, the mux and their own tree reach the
# partitions' mean, which no take-off after the centre allows. Its branch
# therefore leaves the trunk where the trunk passes the register, and so
# does the branch of the mux's test clock input, which follows the divided
# clock.
lassign [pin_centre $divider_clock] x y
set along [distance_along $trunk_path $x $y]
set index [expr {min(int($along / ($trunk_length / $segments)), $segments - 1)}]
set takeoff(divider) [add_buffer htree_takeoff_divider $tree_buffer [lindex $trunk_nets $index] \
  {*}[point_along $trunk_path $along]]

set tree_cells {}
foreach inst [$block getInsts] {
  if {[string match htree_* [$inst getName]]} {
    lappend tree_cells $inst
  }
}

# padded branches
# Each runs from its take-off through delay cells to a root that drives its
# registers, and its delay cells are counted once the leaf trees exist.
set branch_takeoff [dict create strip_south strip_south strip_north strip_north station0 west station1 west \
  station2 east station3 east divider divider test divider]
foreach index {0 1 2 3} side {west west east east} {
  if {[llength $group(north$index)]} {
    dict set branch_takeoff north$index $side
  }
}
set leaf_nets {}
dict for {branch side} $branch_takeoff {
  set name branch_${branch}_root
  move_loads $group($branch) [add_buffer $name $::env(CTS_ROOT_BUFFER) $takeoff($side) {*}[centroid $group($branch)]]
  set branch_root($branch) [$block findInst $name]
  set branch_delays($branch) {}
  if {[llength $group($branch)] > 1} {
    lappend leaf_nets ${name}_net
  }
}

# forwarded clock and AXI tree
# The mux's weak output drives only two buffers beside it: the root of the
# AXI registers' tree and the take-off of the forwarded clock's padded
# branch, whose last buffer stands at the port. The forwarded clock then
# leaves at the AXI registers' mean latency, so that the AXI master's clock
# lines up with them.
set port_name [$axi_net getName]
set ports [$axi_net getBTerms]
$axi_net rename axi_mux
set takeoff(port) [add_buffer axi_port $::env(CTS_ROOT_BUFFER) $axi_net {*}[pin_centre $mux]]
set port_net [add_buffer branch_port_root $::env(CTS_ROOT_BUFFER) $takeoff(port) \
  {*}[pin_centre [lindex $ports 0]]]
foreach bterm $ports {
  $bterm disconnect
  $bterm connect $port_net
}
$port_net rename $port_name
set branch_root(port) [$block findInst branch_port_root]
set branch_delays(port) {}
set group(port) {}
dict set branch_takeoff port port
move_loads $axi_sinks [add_buffer axi_root $::env(CTS_ROOT_BUFFER) $axi_net {*}[pin_centre $mux]]
lappend leaf_nets axi_root_net

# leaf trees
clock_tree_synthesis -clk_nets $leaf_nets -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  {*}$::env(CTS_ARGS) -apply_ndr none
detailed_placement

set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_pins [sta::sta_to_db_pin $pin] $pin
}

# branch delays
# Whole delay cells first, then the size of each branch's first cell and its
# root for the remainder. The test clock and the forwarded clock follow the
# divided clock, so they are tuned once the other branches are final. Every
# trial is timed on fresh parasitics, because a swapped cell leaves its nets
# without them, and the timing is brought up to date at once, because asking
# first for the gate's arc delay left the arrivals behind the gate stale.
set_propagated_clock [all_clocks]
set gate [get_cells [$divider_gate getName]]
# The padding is SLVT like the partitions' tree buffers, so that it follows
# them from the slow to the fast corner. In LVT, padded at the slow corner,
# the top's registers came 35.9 ps ahead of the partitions' mean at the fast
# corner (run top-11).
set delay_cell BUFx4_ASAP7_75t_SL
set trims {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL}
# The scan chains are stitched again after the tree, which changes the load
# on the divider register's output and on some leaf nets, so the clock stage
# tunes the branches once more on that final load (axi_clk came 34 ps over
# its insertion limit in run top-13, tuned before the restitch).
proc retune_clock {} {
  uplevel #0 {
    set branches [dict keys $branch_takeoff]
    foreach tuned [list [lsearch -all -inline -not -regexp $branches {^(test|port)$}] {test port}] {
      foreach branch $tuned {
        if {![info exists count($branch)]} {
          set step($branch) 25.0
          set count($branch) 0
        }
      }
      for {set pass 1} {$pass <= 8} {incr pass} {
        estimate_parasitics -placement
        sta::find_timing
        set target [partition_mean $all_taps]
        set changed 0
        foreach branch $tuned {
          set error [branch_error $branch $target $register_pins $group($branch) $axi_sinks $mux $gate \
            $branch_root($branch)]
          if {$pass > 1 && $count($branch) != $last_count($branch)} {
            set step($branch) [expr {max(5.0, ($last_error($branch) - $error) / ($count($branch) - $last_count($branch)))}]
          }
          set last_error($branch) $error
          set last_count($branch) $count($branch)
          set wanted [expr {max(0, $count($branch) + round($error / $step($branch)))}]
          if {$wanted != $count($branch)} {
            set count($branch) $wanted
            set branch_delays($branch) [set_delays $branch $wanted $takeoff([dict get $branch_takeoff $branch]) \
              $branch_root($branch) $branch_delays($branch) $delay_cell]
            set changed 1
          }
        }
        if {!$changed} {
          break
        }
      }
      detailed_placement

      foreach index {0 1} {
        set round {}
        foreach branch $tuned {
          set cells [concat [lrange $branch_delays($branch) 0 0] [list $branch_root($branch)]]
          if {$index < [llength $cells]} {
            lappend round $branch [lindex $cells $index]
          }
        }
        foreach master $trims {
          foreach {branch inst} $round {
            $inst swapMaster [[ord::get_db] findMaster $master]
          }
          estimate_parasitics -placement
          sta::find_timing
          foreach {branch inst} $round {
            set trial($branch,$master) [branch_error $branch $target $register_pins $group($branch) $axi_sinks \
              $mux $gate $branch_root($branch)]
          }
        }
        foreach {branch inst} $round {
          set best [lindex $trims 0]
          foreach master $trims {
            if {abs($trial($branch,$master)) < abs($trial($branch,$best))} {
              set best $master
            }
          }
          $inst swapMaster [[ord::get_db] findMaster $best]
          set result($branch) $trial($branch,$best)
        }
      }
    }
    foreach branch $branches {
      puts [format "clock: branch %-11s %2d delay cells, %+.1f ps from its target" \
        $branch $count($branch) [expr {-$result($branch)}]]
    }
  }
}
retune_clock

# legalization
# The H-tree is legalized with the rest and then held, so that later
# legalization moves other cells and not the tree.
detailed_placement
foreach inst $tree_cells {
  $inst setPlacementStatus FIRM
}
global_connect

# spacing rule
# The trunk, branches and arms keep two tracks' spacing from other wires,
# which takes off most of their coupling. Their width stays at the minimum,
# because the kit's via rules ask for a cut as wide as the wire it lands on.
create_ndr -name htree_spacing -spacing {M6:2* M7:2*}
foreach inst $tree_cells {
  assign_ndr -ndr htree_spacing -net [[[$inst findITerm Y] getNet] getName]
}

# every clock sink still driven
set open 0
foreach iterm [concat $all_taps $sinks $test_inputs $axi_sinks] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    puts "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not driven"
    incr open
  }
}
if {$open} {
  error "clock: $open clock sinks are not driven"
}

# AXI domain hold
# With both corners in one session, the divided and forwarded clocks take
# their latency partly from the fast corner. The AXI ports' paths then read
# hold misses of up to 380 ps at the slow corner (the tree of run top-4),
# where a session with the slow corner alone finds the worst of them met by
# 61 ps, and the registers that the core domain feeds read up to 227 ps (run
# top-6), whose repair put 7,825 buffers into the west strip and the station
# channel. The tree stage leaves hold in and out of the AXI domain to a
# session that reads the fast corner alone, before the ECO
# (flow/lib/untimed_hold.tcl).
set_false_path -hold -from [get_clocks {axi_clk axi_clk_out}]
set_false_path -hold -to [get_clocks {axi_clk axi_clk_out}]
