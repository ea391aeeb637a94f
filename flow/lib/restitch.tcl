# The chain element that a net feeds, through any buffers and inverters that
# repair added: a scan flop's SI, a lockup latch's D, or the chain's end. The
# buffers passed on the way are appended to the named list.
proc scan_successor {net passed_name} {
  upvar $passed_name passed
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list end $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list lockup $inst]
    } elseif {[string match scan_out_buffer_* [$inst getName]]} {
      lappend found [list end $inst]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set before [llength $passed]
      lappend passed $inst
      set beyond [scan_successor $output passed]
      if {![llength $beyond]} {
        set passed [lrange $passed 0 [expr {$before - 1}]]
      }
      lappend found {*}$beyond
    }
  }
  return $found
}

# own chains as lists of {kind inst}, from each scan input to its end
proc scan_trace {passed_name} {
  upvar $passed_name passed
  set block [ord::get_db_block]
  set chains {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match {scan_in\[*\]} $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [scan_block_input $net] ne ""} continue
    set elements {}
    for {set depth 0} {1} {incr depth} {
      set next [scan_successor $net passed]
      if {[llength $next] != 1} {
        error "scan: [llength $next] chain elements follow net [$net getName] on $name"
      }
      lassign [lindex $next 0] kind inst
      if {$kind eq "end"} break
      lappend elements [list $kind $inst]
      set net [[$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
      if {$net eq "NULL"} {
        error "scan: [$inst getName] on $name drives nothing"
      }
    }
    dict set chains [scan_port_index $name] $elements
  }
  return $chains
}

proc scan_distance {inst location} {
  lassign [$inst getLocation] x y
  lassign $location to_x to_y
  return [expr {abs($x - $to_x) + abs($y - $to_y)}]
}

# Flops in order of falling clock arrival, cluster by cluster of one clock
# net. The next cluster is the nearest of those whose arrival is within the
# window of the latest left, so that no hop is captured more than the window
# after its launch, and inside a cluster the nearest flop follows.
proc scan_order_by_arrival {flops arrivals window location} {
  set clusters {}
  foreach flop $flops {
    dict lappend clusters [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set means {}
  dict for {net members} $clusters {
    set values [lmap flop $members {dict get $arrivals [$flop getName]}]
    dict set means $net [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set order {}
  while {[dict size $clusters]} {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set chosen ""
    set best 1e18
    dict for {net members} $clusters {
      if {[dict get $means $net] < $latest - $window} continue
      foreach flop $members {
        set distance [scan_distance $flop $location]
        if {$distance < $best} {
          set best $distance
          set chosen $net
        }
      }
    }
    set members [dict get $clusters $chosen]
    dict unset clusters $chosen
    dict unset means $chosen
    while {[llength $members]} {
      set nearest 0
      set best 1e18
      for {set i 0} {$i < [llength $members]} {incr i} {
        set distance [scan_distance [lindex $members $i] $location]
        if {$distance < $best} {
          set best $distance
          set nearest $i
        }
      }
      set flop [lindex $members $nearest]
      set members [lreplace $members $nearest $nearest]
      lappend order $flop
      set location [$flop getLocation]
    }
  }
  return $order
}

# Chains again once the clock tree is built. Stitched by location, neighbours
# on a chain often sit on leaves whose clocks arrive tens of picoseconds
# apart, and every such hop needs hold buffers. Each run of flops between
# lockup latches keeps its first and last flop, so the ports and lockups stay
# wired as they were, and the flops between are put in order of falling clock
# arrival (slow and fast added), which leaves hold to clock-to-output on
# nearly every hop. Buffers that only served the old order are removed.
proc scan_restitch {window} {
  set block [ord::get_db_block]
  set passed {}
  set chains [scan_trace passed]

  # clock arrival of every flop, slow and fast added, in ps
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set value [expr {1e12 * ([dict get $corners slow] + [dict get $corners fast])}]
      if {![dict exists $arrivals [$inst getName]] || $value > [dict get $arrivals [$inst getName]]} {
        dict set arrivals [$inst getName] $value
      }
    }
  }

  set records {}
  set rewired 0
  dict for {index elements} $chains {
    # runs between lockups
    set runs {}
    set run {}
    foreach element $elements {
      if {[lindex $element 0] eq "lockup"} {
        lappend runs $run [list $element]
        set run {}
      } else {
        lappend run $element
      }
    }
    lappend runs $run
    # The chain's first and last flop stay, because the ports drive and load
    # them. A run's ends beside a lockup latch are put in order with the
    # rest. The latch is clocked with the flop before it, so that it takes
    # the earliest flop of the run as well as any, and gives the next hop
    # half a cycle. Kept there, the top's last flop before a lockup captured
    # from the divider register, the earliest of its run, and missed hold by
    # 340 ps (run top-11).
    set order {}
    set count [llength $runs]
    for {set position 0} {$position < $count} {incr position} {
      set run [lindex $runs $position]
      set insts [lmap element $run {lindex $element 1}]
      if {[lindex $run 0 0] ne "flop"} {
        lappend order {*}$insts
        continue
      }
      set head [lrange $insts 0 [expr {$position == 0 ? 0 : -1}]]
      set tail [lrange $insts [expr {$position == $count - 1 ? "end" : [llength $insts]}] end]
      set middle [lrange $insts [llength $head] end-[llength $tail]]
      if {[llength $middle] > 1} {
        foreach flop $middle {
          if {![dict exists $arrivals [$flop getName]]} {
            error "scan: [$flop getName] has no clock arrival"
          }
        }
        set start [expr {[llength $head] ? [lindex $head 0] : [lindex $order end]}]
        if {$start eq ""} {
          set start [lindex $middle 0]
        }
        set middle [scan_order_by_arrival $middle $arrivals $window [$start getLocation]]
      }
      lappend order {*}$head {*}$middle {*}$tail
    }

    # rewiring, where a predecessor changed
    set old [lmap element $elements {[lindex $element 1] getName}]
    set previous ""
    set listed {}
    foreach inst $order {
      set kind [expr {[string match DLL* [[$inst getMaster] getName]] ? "lockup" : "flop"}]
      if {$previous ne ""} {
        set position [lsearch -exact $old [$inst getName]]
        if {[lindex $old [expr {$position - 1}]] ne [$previous getName]} {
          set pin [$inst findITerm [expr {$kind eq "flop" ? "SI" : "D"}]]
          $pin disconnect
          $pin connect [[$previous findITerm [expr {[string match DLL* [[$previous getMaster] getName]] ? "Q" : "QN"}]] getNet]
          incr rewired
          # A lockup latch follows its new predecessor, on that flop's clock
          # and beside it, as the chains were stitched. Left on the old
          # flop's clock and place, the latch after the divider register,
          # now last of its run, missed hold by 176 ps at the fast corner and
          # stood 190 um away, and the longer clock to output put the AXI
          # registers 77 ps behind the tuned divided clock at the slow
          # corner (run top-12).
          if {$kind eq "lockup"} {
            set clock [$inst findITerm CLK]
            $clock disconnect
            $clock connect [[$previous findITerm CLK] getNet]
            $inst setLocation {*}[$previous getLocation]
          }
        }
      }
      lappend listed [list $kind [$inst getName] [scan_clock_domain [[$inst findITerm CLK] getNet]]]
      set previous $inst
    }
    set lockups [llength [lsearch -all -index 0 $listed lockup]]
    lappend records [list $index [expr {[llength $listed] - $lockups}] $lockups $listed]
  }

  # buffers left without loads
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach inst $passed {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([$output getITermCount] > 1 || [$output getBTermCount] > 0)} {
        lappend kept $inst
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set changed 1
    }
    set passed $kept
  }

  set blocks {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match {scan_in\[*\]} $name] || [$bterm getNet] eq "NULL"} continue
    set pin [scan_block_input [$bterm getNet]]
    if {$pin ne ""} {
      dict set blocks [scan_port_index $name] $pin
    }
  }
  # chain order file, in the format of scan_stitch
  set file [open $::env(OUT)/scan_chains_tree.txt w]
  puts $file "# chain order written by scan_restitch (flow/lib/restitch.tcl)"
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
  puts "scan: chains in order of clock arrival, $rewired scan inputs rewired, $removed buffers removed"
}
