# driving instance pin of a net, or NULL
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock domain of a clock net: the port or cell where it starts, traced
# back through buffers, inverters and clock gates, with a ~ for an odd number
# of inversions.
proc scan_clock_domain {net} {
  global scan_domains
  if {[info exists scan_domains($net)]} {
    return $scan_domains($net)
  }
  set start $net
  set inverted 0
  set domain ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      set domain "unclocked"
      break
    }
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      set domain $port
      break
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      set domain "undriven [$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      if {[regexp {INV} $master]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      set domain [$inst getName]
      break
    }
  }
  if {$inverted} {
    set domain "~$domain"
  }
  set scan_domains($start) $domain
  return $domain
}

proc scan_port_index {name} {
  regexp {\[(\d+)\]$} $name -> index
  return $index
}

# Every DFFHQN becomes the SDFH of the same drive and threshold voltage. SI
# hangs on scan_en until the chains are stitched after global placement, as
# check_setup reports a floating SI as an unconstrained endpoint, and scan_en
# already reaches every flop through SE. The reset synchronizers' DFFASRHQN
# flops have no scan twin, so they are left off the chains.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      error "scan: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    [$scan findITerm SI] connect $enable
    if {$status ne "NONE"} {
      $scan setOrient $orient
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH"
}

# A scan output that the RTL ties low is driven by a tie cell, or by a
# buffer from one. The driver goes, and the tie too once nothing else uses it.
proc scan_free_output {bterm} {
  set net [$bterm getNet]
  set driver [scan_driver $net]
  if {$driver eq "NULL"} {
    return $net
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    odb::dbInst_destroy $inst
    return $net
  }
  set source [[$inst findITerm A] getNet]
  if {![string match BUF* $master] || $source eq "NULL" || [scan_driver $source] eq "NULL" ||
      ![string match TIE* [[[[scan_driver $source] getInst] getMaster] getName]]} {
    error "scan: [$bterm getName] is driven by [$inst getName] ($master), not by a constant"
  }
  odb::dbInst_destroy $inst
  set tie [[scan_driver $source] getInst]
  if {[$source getITermCount] == 1 && [$source getBTermCount] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $source
  }
  return $net
}

proc scan_place_beside {inst anchor} {
  $inst setLocation {*}[$anchor getLocation]
  $inst setPlacementStatus PLACED
}

# the partition pin that a scan input reaches, through any buffers
proc scan_block_input {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list [$inst getName] [[$iterm getMTerm] getName]]
    }
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set pin [scan_block_input [[$inst findITerm Y] getNet]]
      if {$pin ne ""} {
        return $pin
      }
    }
  }
  return ""
}

# Position of a flop as {along across}, along the die edge that holds the
# scan ports and away from it.
proc scan_axes {flop side die} {
  lassign [$flop getLocation] x y
  switch $side {
    west { return [list $y [expr {$x - [$die xMin]}]] }
    east { return [list $y [expr {[$die xMax] - $x}]] }
    south { return [list $x [expr {$y - [$die yMin]}]] }
    north { return [list $x [expr {[$die yMax] - $y}]] }
  }
}

# Flops of one band, given as {along across flop}, in a loop that leaves the
# port edge in the first half of the band and comes back in the second, in
# serpentine columns of the given width.
proc scan_loop {items width} {
  set items [lsort -integer -index 0 $items]
  set half [expr {[llength $items] / 2}]
  set ordered {}
  foreach part [list [lrange $items 0 [expr {$half - 1}]] [lrange $items $half end]] direction {1 -1} {
    set keyed {}
    foreach item $part {
      lassign $item along across flop
      set column [expr {$direction * ($across / $width)}]
      lappend keyed [list $column [expr {$column % 2 ? -$along : $along}] $flop]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $item 2]
    }
  }
  return $ordered
}

# the die edge nearest to a port
proc scan_port_side {bterm die} {
  set box [$bterm getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}

# Chains by location, one for each scan input that drives nothing yet. A
# lockup latch on the launching clock stands at each change of clock domain.
proc scan_stitch {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]

  # own chains and those through the partitions
  set heads {}
  set blocks {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match {scan_in\[*\]} $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getITermCount] == 0} {
      lappend heads [scan_port_index $name]
      continue
    }
    set pin [scan_block_input $net]
    if {$pin ne ""} {
      dict set blocks [scan_port_index $name] $pin
    }
  }
  set heads [lsort -integer $heads]
  set count [llength $heads]
  if {!$count} {
    error "scan: no scan input is free for a chain"
  }

  # scan flops and their domains
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQN* $master]} {
      error "scan: [$inst getName] is still a $master"
    }
    if {[string match SDFH* $master]} {
      lappend flops $inst
    }
  }
  set total [llength $flops]
  if {$total < $count} {
    error "scan: $total scan flops for $count chains"
  }

  # bands
  # The flops are cut into bands of equal count along the edge that holds the
  # scan ports, one a chain in the order of the ports. Each band is walked as
  # a loop that starts and ends near the ports, one clock domain after the
  # other.
  set die [$block getDieArea]
  set side [scan_port_side [$block findBTerm "scan_in\[[lindex $heads 0]\]"] $die]
  set keyed {}
  foreach flop $flops {
    lappend keyed [list {*}[scan_axes $flop $side $die] $flop]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set depth [expr {$side in {west east} ? [$die dx] : [$die dy]}]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set size [expr {$total / $count + ($chain < $total % $count)}]
    set band [lrange $sorted $start [expr {$start + $size - 1}]]
    incr start $size
    set breadth [expr {max([lindex $band end 0] - [lindex $band 0 0], [$db getDbuPerMicron])}]
    # columns for the shortest serpentine, about sqrt(3 A / n) wide
    set width [expr {max(int(sqrt(3.0 * $depth * $breadth / $size)), [$db getDbuPerMicron])}]
    set domains {}
    foreach item $band {
      dict lappend domains [scan_clock_domain [[[lindex $item 2] findITerm CLK] getNet]] $item
    }
    set order {}
    foreach domain [lsort [dict keys $domains]] {
      lappend order {*}[scan_loop [dict get $domains $domain] $width]
    }
    lappend chains $order
  }

  # stitching
  set dll [$db findMaster DLLx1_ASAP7_75t_R]
  set buffer [$db findMaster BUFx2_ASAP7_75t_R]
  set records {}
  foreach index $heads order $chains {
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$output eq "NULL"} {
      error "scan: scan_in\[$index\] has no scan_out\[$index\]"
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$input getName]]
      $input connect $net
    }
    set elements {}
    set lockups 0
    set previous ""
    foreach flop $order {
      set domain [scan_clock_domain [[$flop findITerm CLK] getNet]]
      if {$previous ne "" && $domain ne [scan_clock_domain [[$previous findITerm CLK] getNet]]} {
        incr lockups
        set latch [odb::dbInst_create $block $dll "scan_lockup_${index}_$lockups"]
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm D] connect $net
        set net [odb::dbNet_create $block "scan_lockup_${index}_${lockups}_q"]
        [$latch findITerm Q] connect $net
        scan_place_beside $latch $previous
        lappend elements [list lockup [$latch getName] $domain]
      }
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${index}_[llength $elements]"]
        [$flop findITerm QN] connect $net
      }
      lappend elements [list flop [$flop getName] $domain]
      set previous $flop
    }
    set tail [scan_free_output $output]
    set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $tail
    scan_place_beside $driver $previous
    lappend records [list $index [llength $order] $lockups $elements]
  }

  # every SI now on a chain
  set loose [llength [lsearch -all -inline -glob [lmap iterm [$enable getITerms] {[$iterm getMTerm] getName}] SI]]
  if {$loose} {
    error "scan: $loose SI pins are still on scan_en"
  }

  # report and chain order
  set report [open [report_file scan_chains.rpt] w]
  puts $report [format "%-6s %-12s %-13s %6s %8s  %s" chain input output flops lockups "first and last flop"]
  foreach record $records {
    lassign $record index length lockups elements
    puts $report [format "%-6d %-12s %-13s %6d %8d  %s" $index "scan_in\[$index\]" "scan_out\[$index\]" \
      $length $lockups [lindex $elements 0 1]]
    puts $report [format "%50s %s" "" [lindex $elements end 1]]
    foreach element $elements {
      if {[lindex $element 0] eq "lockup"} {
        puts $report [format "%50s lockup %s into %s" "" [lindex $element 1] [lindex $element 2]]
      }
    }
  }
  foreach index [lsort -integer [dict keys $blocks]] {
    set pin [dict get $blocks $index]
    puts $report [format "%-6d %-12s %-13s through %s" $index "scan_in\[$index\]" "scan_out\[$index\]" [join $pin /]]
  }
  close $report

  set file [open $::env(OUT)/scan_chains.txt w]
  puts $file "# chain order written by scan_stitch (flow/lib/scan.tcl)"
  foreach record $records {
    lassign $record index length lockups elements
    puts $file "chain $index $length"
    foreach element $elements {
      puts $file "[lindex $element 0] [lindex $element 1]"
    }
  }
  foreach index [lsort -integer [dict keys $blocks]] {
    set pin [dict get $blocks $index]
    puts $file "chain $index through [lindex $pin 0] [scan_port_index [lindex $pin 1]]"
  }
  close $file
  puts "scan: $count chains of [join [lmap record $records {lindex $record 1}] {, }] flops,\
    [tcl::mathop::+ {*}[lmap record $records {lindex $record 2}]] lockup latches"
}
