# Leaf balancing after the tree builder. Its trees come out with leaf
# latencies about 120 ps apart, mostly between branches near the clock pin
# and those across the partition. Every leaf buffer that lies well ahead of
# the latest ones gets delay buffers in front of it, which narrows the skew
# without raising the insertion delay, set by the latest leaves.
#
# Leaves are compared on the sum of their slow and fast latencies. Balanced
# at the slow corner alone, leaves with several delay buffers came out 60 ps
# ahead of wire-bound leaves at the fast corner, because cell delay shrinks
# more than wire delay there.

# Mean latency of the sinks under each leaf driver, slow and fast added. A
# driver that also feeds clock buffers or gates is no leaf, because delay
# there moves every leaf below it as well. Taken as leaves, such drivers
# took the buffer partition's latest leaf from 541 to 661 ps in three
# rounds.
proc leaf_latencies {} {
  estimate_parasitics -placement
  set groups {}
  set leaves {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set net [[sta::sta_to_db_pin $pin] getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set name [[$driver getInst] getName]
      if {![dict exists $leaves $name]} {
        dict set leaves $name [drives_sinks_only $net]
      }
      if {![dict get $leaves $name]} continue
      dict lappend groups $name [expr {[dict get $corners slow] + [dict get $corners fast]}]
    }
  }
  set means {}
  dict for {leaf values} $groups {
    dict set means $leaf [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# Clock sinks are registers, the scan lockup latches and macros. The tree
# builder's dummy loads drive nothing and are passed over.
proc is_clock_sink {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])}]
}

proc drives_sinks_only {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_sink $inst]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        return 0
      }
    }
  }
  return 1
}

# a buffer between a leaf's input pin and the net that drives it
proc delay_leaf {leaf master index} {
  set block [ord::get_db_block]
  set input [$leaf findITerm A]
  if {$input eq "NULL"} {
    set input [$leaf findITerm CLK]
  }
  set net [$input getNet]
  set name "clkdelay_${index}"
  set buffer [odb::dbInst_create $block $master $name]
  set delayed [odb::dbNet_create $block "${name}_net"]
  $delayed setSigType CLOCK
  $input disconnect
  $input connect $delayed
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
}

# the clock gate above a leaf, or nothing for the ungated tree
proc gate_above {inst} {
  while {1} {
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
  }
}

# An SRAM's inputs need 50 ps of hold. Balanced with the registers that
# write them, the buffer partition needed about five hold buffers on each of
# 2,000 SRAM inputs (run rxbuf-7). Left unbalanced, the channel's SRAMs were
# clocked 134 ps ahead of their registers and the write data missed setup
# by 47 ps (run channel-11). An SRAM leaf is therefore balanced to a goal
# the given advance ahead of the registers', but only where every input of
# its macro has at least that much setup slack. The rest are balanced with
# the registers.
proc sram_advances {advance} {
  set advances {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_sram_* [$inst getName]]} continue
    set macro ""
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set macro [$iterm getInst]
      }
    }
    set worst 1e18
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} continue
      set slack [get_property [get_pins [$macro getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
    dict set advances [$inst getName] [expr {$worst >= $advance ? $advance : 0}]
    puts [format "skew: %s, write setup slack %.1f ps, advance %d ps" [$macro getName] $worst \
      [dict get $advances [$inst getName]]]
  }
  return $advances
}

proc balance_clock_tree {master step tolerance rounds advance} {
  set master [[ord::get_db] findMaster $master]
  set block [ord::get_db_block]
  set index 0
  set advances {}
  if {$advance > 0} {
    estimate_parasitics -placement
    set advances [sram_advances $advance]
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set means [leaf_latencies]
    set latest [tcl::mathfunc::max {*}[dict values [dict filter $means script {leaf mean} {
      expr {![string match clkbuf_sram_* $leaf]}
    }]]]
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    puts [format "skew: round %d, leaf means (slow and fast added) from %.1f to %.1f ps" $round $earliest $latest]
    set added 0
    set counts {}
    set gates {}
    dict for {leaf mean} $means {
      set goal [expr {$latest - $tolerance - ([dict exists $advances $leaf] ? [dict get $advances $leaf] : 0)}]
      set count [expr {max(0, int(($goal - $mean) / $step))}]
      dict set counts $leaf $count
      dict lappend gates [gate_above [$block findInst $leaf]] $leaf
    }

    # Delay that every leaf under a clock gate needs goes in front of the
    # gate, so that the gate's clock stays close to its registers' clock.
    dict for {gate leaves} $gates {
      if {$gate eq ""} continue
      set common [tcl::mathfunc::min {*}[lmap leaf $leaves {dict get $counts $leaf}]]
      for {set i 0} {$i < $common} {incr i} {
        delay_leaf [$block findInst $gate] $master [incr index]
        incr added
      }
      foreach leaf $leaves {
        dict incr counts $leaf [expr {-$common}]
      }
    }

    dict for {leaf count} $counts {
      set inst [$block findInst $leaf]
      for {set i 0} {$i < $count} {incr i} {
        delay_leaf $inst $master [incr index]
        incr added
      }
    }
    puts "skew: $added delay buffers added"
    if {!$added} break
    detailed_placement
  }
}

# Clock gate cloning before the tree. A gate with hundreds of registers sits
# at the root of its own subtree, clocked about 150 ps ahead of its
# registers, and its enable path loses that time. Each gate is cloned until
# every copy drives at most a cluster of nearby registers, so that the gates
# become leaves of the main tree.
proc macro_boxes {} {
  if {![info exists ::macro_boxes]} {
    set ::macro_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $::macro_boxes
}

# Sinks on both sides of a macro. A clock gate clone or leaf driver is put
# at its sinks' centre, so such a group would have it legalized beside the
# macro on one side, with its wires across the macro on M5 alone. In the
# buffer partition a host receive gate clone stood east of a replay bank and
# its delay cells west of it, and after routing those wires, 122 to 140 um
# long for 37 um apart, put its registers 331 ps later than the tree stage
# estimate (run rxbuf-12). The halves are then taken on either side of the
# macro.
proc macro_cut {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  foreach box [macro_boxes] {
    lassign $box x0 y0 x1 y1
    if {$left < $x0 && $right > $x1 && $top > $y0 && $bottom < $y1} {
      return [list 0 [expr {($x0 + $x1) / 2}]]
    }
    if {$bottom < $y0 && $top > $y1 && $right > $x0 && $left < $x1} {
      return [list 1 [expr {($y0 + $y1) / 2}]]
    }
  }
  return {}
}

# halves of a group of sinks, across a macro if they lie on both sides of
# one, or else at the median along the longer side
proc halve_sinks {sinks} {
  set cut [macro_cut $sinks]
  if {[llength $cut]} {
    lassign $cut axis position
    set first {}
    set second {}
    foreach sink $sinks {
      if {[lindex [[$sink getInst] getLocation] $axis] < $position} {
        lappend first $sink
      } else {
        lappend second $sink
      }
    }
    return [list $first $second]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [[$sink getInst] getLocation] $axis] $sink]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set first [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 1}]
  set second [lmap entry [lrange $keyed $half end] {lindex $entry 1}]
  return [list $first $second]
}

proc split_sinks {sinks size} {
  if {[llength $sinks] < 2 || ([llength $sinks] <= $size && ![llength [macro_cut $sinks]])} {
    return [list $sinks]
  }
  lassign [halve_sinks $sinks] first second
  return [concat [split_sinks $first $size] [split_sinks $second $size]]
}

# Where the clock is built by region, a gate's registers are first grouped
# by the given command, which names a sink's region, and each copy keeps to
# the leaf span, so that the copy drives its registers without a tree.
proc clone_clock_gates {master_pattern size {span 0} {key ""}} {
  set block [ord::get_db_block]
  set span [expr {int($span * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set clones 0
  foreach gate [$block getInsts] {
    if {![string match $master_pattern [[$gate getMaster] getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    set parts [list $sinks]
    if {$key ne ""} {
      set keyed {}
      foreach sink $sinks {
        dict lappend keyed [{*}$key $sink] $sink
      }
      set parts [dict values $keyed]
    }
    set groups {}
    foreach part $parts {
      foreach group [split_sinks $part $size] {
        if {$span > 0} {
          lappend groups {*}[split_by_span $group $span]
        } else {
          lappend groups $group
        }
      }
    }
    foreach group [lrange $groups 1 end] {
      incr clones
      set name "[$gate getName]_clone$clones"
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      set net [odb::dbNet_create $block "${name}_gclk"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $net
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        $sink disconnect
        $sink connect $net
        lassign [[$sink getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $clone setPlacementStatus PLACED
    }
    # the original keeps the first group and moves to its centre
    set group [lindex $groups 0]
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign [[$sink getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $gate setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  }
  puts "clock gates: $clones clones added"
}

# Root padding. The partitions' sinks must agree in mean latency, so that a
# path between two partitions sees little skew, and the buffer partition's
# tree is the slowest. A partition with a faster tree gets delay buffers in
# front of its root until its mean sink latency at the slow corner reaches
# the target. The first buffer can lower the mean, because it takes the
# root's wire off the weak driver that the constraints give the clock port.
proc mean_sink_latency {} {
  estimate_parasitics -placement
  set values {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      lappend values [expr {1e12 * [dict get $corners slow]}]
    }
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc pad_clock_root {master target} {
  set master [[ord::get_db] findMaster $master]
  set block [ord::get_db_block]
  set port [$block findBTerm core_clk]
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set mean [mean_sink_latency]
  set added 0
  while {$mean < $target} {
    set net [$port getNet]
    set buffer [odb::dbInst_create $block $master "clkpad_$added"]
    set padded [odb::dbNet_create $block "clkpad_${added}_net"]
    $padded setSigType CLOCK
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $padded
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $padded
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
    set mean [mean_sink_latency]
    if {$added >= 64} {
      error "skew: root padding stopped at $mean ps after $added buffers"
    }
  }
  puts [format "skew: %d buffers ahead of the root, mean sink latency %.1f ps (slow)" $added $mean]
}

# Wide leaves. The tree builder sizes its leaf regions by sink count, so
# where ungated registers are sparse one leaf net can reach across a slice
# (116 um by 60 um in run rxbuf-8). The router takes leaf nets on M2 and M3
# like signals, and such a net reached 485 ps of slew at its far registers.
# Each leaf whose registers span more than the given half-perimeter (um) is
# split by halving along its longer side, and every part but the first gets
# a copy of the leaf buffer at its centre, on the same input net.
proc split_by_span {sinks span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || ($width + $height <= $span && ![llength [macro_cut $sinks]])} {
    return [list $sinks]
  }
  lassign [halve_sinks $sinks] first second
  return [concat [split_by_span $first $span] [split_by_span $second $span]]
}

proc is_register {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match "*DFF*" $name] || [string match "SDF*" $name]}]
}

proc split_wide_leaves {span} {
  set block [ord::get_db_block]
  set span [expr {int($span * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  set copies 0
  set split 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    set master [$leaf getMaster]
    # clock gates that drive registers directly are left whole, because a
    # copy would need its enable timed again
    if {![string match "BUF*" [$master getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] < 2} continue
    set groups [split_by_span $sinks $span]
    if {[llength $groups] == 1} continue
    incr split
    foreach group [lrange $groups 1 end] {
      incr copies
      set name "clkleaf_$copies"
      set copy [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block "${name}_net"]
      $output setSigType CLOCK
      foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      [$copy findITerm [[$driver getMTerm] getName]] connect $output
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        $sink disconnect
        $sink connect $output
        lassign [[$sink getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $copy setPlacementStatus PLACED
    }
  }
  puts "skew: $split wide leaves split, $copies leaf drivers added"
}
