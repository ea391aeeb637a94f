proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc macro_rectangles {} {
  set rectangles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend rectangles [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  return $rectangles
}

# Macro-free rectangles of the core. The core is cut into strips at every
# macro edge, and a free run of one strip is joined to the run below it where
# they overlap by half the wider of the two, so that a column beside a short
# macro stays one rectangle. Runs narrower than min_width are dropped and the
# rest are cut at the given x positions.
proc free_rectangles {cuts min_width} {
  set core [[ord::get_db_block] getCoreArea]
  set left [microns [$core xMin]]
  set bottom [microns [$core yMin]]
  set right [microns [$core xMax]]
  set top [microns [$core yMax]]
  set macros [macro_rectangles]
  set ys [list $bottom $top]
  foreach macro $macros {
    lassign $macro x0 y0 x1 y1
    foreach y [list $y0 $y1] {
      if {$y > $bottom && $y < $top} {
        lappend ys $y
      }
    }
  }
  set ys [lsort -real -unique $ys]

  set open {}
  set done {}
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set blocked {}
    foreach macro $macros {
      lassign $macro mx0 my0 mx1 my1
      if {$my0 < $y1 && $my1 > $y0} {
        lappend blocked [list $mx0 $mx1]
      }
    }
    set runs {}
    set x $left
    foreach span [lsort -real -index 0 $blocked] {
      lassign $span bx0 bx1
      if {$bx0 - $x >= $min_width} {
        lappend runs [list $x $bx0]
      }
      set x [expr {max($x, $bx1)}]
    }
    if {$right - $x >= $min_width} {
      lappend runs [list $x $right]
    }

    set next {}
    foreach run $runs {
      lassign $run rx0 rx1
      set joined -1
      foreach rectangle $open index [lsearch -all $open *] {
        lassign $rectangle ox0 oy0 ox1 oy1
        set overlap [expr {min($ox1, $rx1) - max($ox0, $rx0)}]
        if {$overlap >= 0.5 * max($ox1 - $ox0, $rx1 - $rx0)} {
          set joined $index
          break
        }
      }
      if {$joined < 0} {
        lappend next [list $rx0 $y0 $rx1 $y1]
      } else {
        lassign [lindex $open $joined] ox0 oy0 ox1 oy1
        lappend next [list [expr {min($ox0, $rx0)}] $oy0 [expr {max($ox1, $rx1)}] $y1]
        set open [lreplace $open $joined $joined]
      }
    }
    set done [concat $done $open]
    set open $next
  }
  set done [concat $done $open]

  foreach cut $cuts {
    set split {}
    foreach rectangle $done {
      lassign $rectangle x0 y0 x1 y1
      if {$cut > $x0 + $min_width && $cut < $x1 - $min_width} {
        lappend split [list $x0 $y0 $cut $y1] [list $cut $y0 $x1 $y1]
      } else {
        lappend split $rectangle
      }
    }
    set done $split
  }
  return $done
}

proc region_distance {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {max($x0 - $x, 0.0, $x - $x1) + max($y0 - $y, 0.0, $y - $y1)}]
}

# region that holds a point, or the nearest one
proc region_at {x y} {
  set best ""
  set nearest 1e18
  foreach name $::region_names {
    set distance [region_distance $::region_box($name) $x $y]
    if {$distance < $nearest} {
      set nearest $distance
      set best $name
    }
  }
  return $best
}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc sink_region {iterm} {
  return [region_at {*}[iterm_point $iterm]]
}

# A clock gate belongs to the region of its registers, which cloning keeps
# together.
proc clock_pin_region {iterm} {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL"} {
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          return [clock_pin_region $load]
        }
      }
    }
  }
  return [sink_region $iterm]
}

# cell centred on a point, on the nearest row and the site grid
proc place_upper_cell {inst x y} {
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

# a buffer on a net at a point, driving a new clock net of its own name
proc add_upper_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_upper_cell $inst $x $y
  lappend ::upper_cells $inst
  lappend ::upper_nets $output
  return $output
}

# The upper tree is legalized with the rest and then held, before the leaf
# trees are built around it.
proc legalize_upper_tree {} {
  foreach inst $::upper_cells {
    set wanted($inst) [$inst getLocation]
  }
  detailed_placement
  foreach inst $::upper_cells {
    $inst setPlacementStatus FIRM
    lassign $wanted($inst) x0 y0
    lassign [$inst getLocation] x1 y1
    set moved [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    if {$moved > 5.0} {
      puts [format "clock: %s legalized %.1f um from its place" [$inst getName] $moved]
    }
  }
}

# Straight run from a driven point, cut by repeaters into equal segments no
# longer than the span. Returns each segment's net and end points.
proc repeated_run {name master input start end span} {
  lassign $start x0 y0
  lassign $end x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $span)))}]
  set net $input
  set segments {}
  for {set index 0} {$index < $count} {incr index} {
    set from [list [expr {$x0 + $index * ($x1 - $x0) / $count}] [expr {$y0 + $index * ($y1 - $y0) / $count}]]
    set to [list [expr {$x0 + ($index + 1) * ($x1 - $x0) / $count}] [expr {$y0 + ($index + 1) * ($y1 - $y0) / $count}]]
    if {$index} {
      set net [add_upper_buffer ${name}_$index $master $net {*}$from]
    }
    lappend segments [list $net $from $to]
  }
  return $segments
}

# net of the segment nearest a point
proc segment_at {segments x y} {
  set best ""
  set nearest 1e18
  foreach segment $segments {
    lassign $segment net from to
    lassign $from x0 y0
    lassign $to x1 y1
    set distance [region_distance [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] \
      [expr {max($y0, $y1)}]] $x $y]
    if {$distance < $nearest} {
      set nearest $distance
      set best $net
    }
  }
  return $best
}

# The branch point of a region stands in the middle half of its rectangle,
# as near the feeding point as that allows.
proc branch_point {name x y} {
  lassign $::region_box($name) x0 y0 x1 y1
  set quarter_x [expr {($x1 - $x0) / 4}]
  set quarter_y [expr {($y1 - $y0) / 4}]
  return [list [expr {min(max($x, $x0 + $quarter_x), $x1 - $quarter_x)}] \
    [expr {min(max($y, $y0 + $quarter_y), $y1 - $quarter_y)}]]
}

proc add_branch {name input x y} {
  set ::branch_net($name) [add_upper_buffer upper_branch_$name $::env(CTS_BRANCH_BUFFER) $input {*}[branch_point $name $x $y]]
}

# regions and sinks
# Every register is counted in the region where it stands, through its
# clock gate if it has one. Regions with fewer sinks than the minimum join
# the nearest region.
proc count_region_sinks {net} {
  foreach name $::region_names {
    set ::region_sinks($name) 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
          incr ::region_sinks([sink_region $load])
        }
      }
    } else {
      incr ::region_sinks([sink_region $iterm])
    }
  }
}

proc merge_small_regions {net minimum} {
  count_region_sinks $net
  foreach name [lsort -command {apply {{a b} {expr {$::region_sinks($a) - $::region_sinks($b)}}}} $::region_names] {
    if {$::region_sinks($name) >= $minimum || [llength $::region_names] < 2} continue
    lassign $::region_box($name) x0 y0 x1 y1
    set others [lsearch -all -inline -not -exact $::region_names $name]
    set nearest ""
    set best 1e18
    foreach other $others {
      set distance [region_distance $::region_box($other) [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      if {$distance < $best} {
        set best $distance
        set nearest $other
      }
    }
    puts "clock: region $name ($::region_sinks($name) sinks) joins $nearest"
    lappend ::region_joined($nearest) $name
    set ::region_names $others
    incr ::region_sinks($nearest) $::region_sinks($name)
  }
}

# A joined region's sinks are found in its own rectangle and then counted
# with the region that took it.
proc owner_region {name} {
  foreach owner $::region_names {
    if {[info exists ::region_joined($owner)] && $name in $::region_joined($owner)} {
      return $owner
    }
  }
  return $name
}

# every clock pin of the clock net onto its region's branch net
proc move_sinks {net} {
  set moved 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[lsearch -exact $::upper_cells $inst] >= 0} continue
    set region [owner_region [clock_pin_region $iterm]]
    $iterm disconnect
    $iterm connect $::branch_net($region)
    incr moved
  }
  puts "clock: $moved clock pins moved onto [llength $::region_names] branch nets"
}

# Region delay. Every region's branch point gets delay cells at its input
# until its mean sink latency, slow and fast added, is within a step of the
# latest region's as the tree builder left it. The target stays fixed,
# because one that follows the latest region climbs with every overshoot.
# Cells are only added, whole steps at a time, so that the regions converge
# from below, because a cell at one branch point also changes the load of
# the net that its neighbours share.
proc region_means {} {
  set sums {}
  dict for {region values} [region_latencies] {
    if {$region eq "outside"} continue
    set total 0.0
    foreach value $values {
      set total [expr {$total + [lindex $value 0] + [lindex $value 1]}]
    }
    dict set sums $region [expr {$total / [llength $values]}]
  }
  return $sums
}

proc set_region_delays {region count master} {
  set block [ord::get_db_block]
  set branch [$block findInst upper_branch_$region]
  set input [$branch findITerm A]
  if {![info exists ::region_delays($region)]} {
    set ::region_delays($region) {}
  }
  set net [$input getNet]
  lassign [$branch getLocation] x y
  for {set index [expr {[llength $::region_delays($region)] + 1}]} {$index <= $count} {incr index} {
    set name upper_delay_${region}_$index
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    $input disconnect
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $input connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::region_delays($region) $inst
    set net $output
  }
}

proc balance_regions {master step passes} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    set means [region_means]
    if {!$pass} {
      set latest [tcl::mathfunc::max {*}[dict values $means]]
    }
    set added 0
    dict for {region mean} $means {
      set count [expr {max(0, int(floor(($latest - $mean) / $step)))}]
      set have [expr {[info exists ::region_delays($region)] ? [llength $::region_delays($region)] : 0}]
      puts [format "clock: region %-14s %.1f ps (slow and fast added) with %d delay cells, %d more" \
        $region $mean $have $count]
      if {$count} {
        set_region_delays $region [expr {$have + $count}] $master
        incr added $count
      }
    }
    if {!$added} break
  }
}

# The scan enable of a gate is shared with its copies. Each region's copies
# get a buffer of their own on that net, at their centre, so that the net
# does not reach across the partition.
proc buffer_gate_enables {master} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    set region [owner_region [clock_pin_region [$inst findITerm CLK]]]
    dict lappend nets [$net getName] [list $region [$inst findITerm SE]]
  }
  set added 0
  dict for {name pins} $nets {
    if {[llength $pins] < 2} continue
    set net [$block findNet $name]
    set groups {}
    foreach entry $pins {
      dict lappend groups {*}$entry
    }
    dict for {region group} $groups {
      set xs {}
      set ys {}
      foreach iterm $group {
        lassign [iterm_point $iterm] x y
        lappend xs $x
        lappend ys $y
      }
      set buffer_name "enable_${region}_[incr added]"
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $buffer_name]
      set output [odb::dbNet_create $block "${buffer_name}_net"]
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $output
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
      place_upper_cell $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }
  }
  puts "clock: $added scan enable buffers for the clock gates"
}

# Registers that share a net with clock buffers or gates get a copy of the
# net's driver of their own beside them, so that leaf balancing can delay
# them alone.
proc separate_leaf_sinks {} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  set count 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [drives_sinks_only $net]} continue
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_clock_sink [$iterm getInst]] && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend sinks $iterm
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $sinks]} continue
    set name "clkleaf_sinks_[incr count]"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $output
    foreach sink $sinks {
      $sink disconnect
      $sink connect $output
    }
    $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $copy setPlacementStatus PLACED
  }
  puts "clock: $count clock nets with registers beside buffers or gates split"
}

# Leaf trees, region delays and leaf balancing below the branch points. The
# SRAM clock pins are taken off their branch nets for the tree builder,
# which would give them a tree of their own, and are hung on a copy of the
# nearest leaf buffer of their region afterwards.
proc build_region_trees {} {
  set detached [detach_sram_clocks]
  set nets {}
  foreach region $::region_names {
    lappend nets [$::branch_net($region) getName]
  }
  clock_tree_synthesis -clk_nets $nets -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    {*}$::env(CTS_ARGS) -apply_ndr none
  split_wide_leaves $::env(CTS_LEAF_SPAN)
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $::env(CTS_MAX_WIRE)
  attach_sram_clocks $detached
  separate_leaf_sinks
  set_propagated_clock [all_clocks]
  detailed_placement
  estimate_parasitics -placement
  report_upper_arrivals
  report_regions "tree builder"

  balance_regions $::env(CTS_DELAY_BUFFER) $::env(CTS_REGION_STEP) 4
  detailed_placement
  balance_clock_tree $::env(CTS_DELAY_BUFFER) $::env(CTS_SKEW_STEP) $::env(CTS_SKEW_TOLERANCE) \
    $::env(CTS_SKEW_ROUNDS) $::env(CTS_SRAM_ADVANCE)
  # The partitions share one mean latency, so that paths between them see
  # little skew. A faster partition is padded at its root up to it.
  if {[info exists ::env(CTS_TARGET_LATENCY)] && $::env(CTS_TARGET_LATENCY) ne ""} {
    pad_clock_root $::env(CTS_DELAY_BUFFER) $::env(CTS_TARGET_LATENCY)
  }
  detailed_placement
  estimate_parasitics -placement
  report_regions "balanced"
}

# Upper-tree nets keep a free track on each side on M4 and M5. The kit's
# width rules allow no double-width wire there (M4.W.3 forbids even
# multiples of the minimum width, and the widths table goes from 0.024 to
# 0.12 um), so the rule widens the spacing alone.
proc apply_upper_rule {} {
  create_ndr -name upper_tree -width *1 -spacing {M1:M3 *1 M4:M5 *2 M6:Pad *1}
  set rule [[ord::get_db_block] findNonDefaultRule upper_tree]
  set nets {}
  foreach net $::upper_nets {
    if {![string match upper_branch_* [$net getName]]} {
      lappend nets $net
    }
  }
  foreach name $::region_names {
    if {[info exists ::region_delays($name)]} {
      foreach inst $::region_delays($name) {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  foreach net $nets {
    $net setNonDefaultRule $rule
  }
  puts "clock: [llength $nets] upper-tree nets on the spaced rule"
}

# clock sinks below each branch point, through buffers and clock gates
proc region_sink_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^upper_branch_(.+)$} [$inst getName] -> region]} continue
    set pending [list [[$inst findITerm Y] getNet]]
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
          dict lappend found $region $iterm
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# {region {{slow fast} ...}} in ps, with sinks below no branch point under
# the name outside
proc region_latencies {} {
  set region_of {}
  dict for {region iterms} [region_sink_pins] {
    foreach iterm $iterms {
      dict set region_of $iterm $region
    }
  }
  set found {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set region outside
      if {[dict exists $region_of $iterm]} {
        set region [dict get $region_of $iterm]
      }
      dict lappend found $region [list [expr {1e12 * [dict get $corners slow]}] [expr {1e12 * [dict get $corners fast]}]]
    }
  }
  return $found
}

# late arrival at the input of every upper-tree buffer, slow corner
proc report_upper_arrivals {} {
  foreach inst $::upper_cells {
    set pin [get_pins [$inst getName]/A]
    lassign [$inst getLocation] x y
    puts [format "clock: %-26s %-20s at %7.2f %7.2f, input at %6.1f ps" [$inst getName] [[$inst getMaster] getName] \
      [microns $x] [microns $y] [get_property $pin arrival_max_rise]]
  }
}

proc report_regions {label} {
  sta::find_timing
  set found [region_latencies]
  puts "clock: $label, latency from the clock pin (ps)"
  puts [format "clock: %-10s %6s %23s %23s %7s %7s" region sinks "slow min/mean/max" "fast min/mean/max" \
    "spread" "spread"]
  foreach region [lsort [dict keys $found]] {
    set values [dict get $found $region]
    set line [format "clock: %-10s %6d" $region [llength $values]]
    set spreads {}
    foreach index {0 1} {
      set column [lmap value $values {lindex $value $index}]
      lappend all($index) {*}$column
      set low [tcl::mathfunc::min {*}$column]
      set high [tcl::mathfunc::max {*}$column]
      append line [format " %7.1f %7.1f %7.1f" $low [expr {[tcl::mathop::+ {*}$column] / [llength $column]}] $high]
      lappend spreads [expr {$high - $low}]
    }
    puts [format "%s %7.1f %7.1f" $line {*}$spreads]
  }
  set line [format "clock: %-10s %6d" all [llength $all(0)]]
  set spreads {}
  foreach index {0 1} {
    set low [tcl::mathfunc::min {*}$all($index)]
    set high [tcl::mathfunc::max {*}$all($index)]
    append line [format " %7.1f %7.1f %7.1f" $low [expr {[tcl::mathop::+ {*}$all($index)] / [llength $all($index)]}] $high]
    lappend spreads [expr {$high - $low}]
  }
  puts [format "%s %7.1f %7.1f" $line {*}$spreads]
}
