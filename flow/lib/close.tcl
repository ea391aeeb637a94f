source flow/lib/common.tcl
load_stage $::env(CLOSE_SOURCE)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::env(GROUTE_LAYERS) -clock $::env(GROUTE_CLOCK_LAYERS)
if {![grt::have_routes]} {
  error "close: the database holds no global route"
}

# The last misses are read on the extracted parasitics of the ECO's routed
# database.
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(OUT)/$::env(CLOSE_SOURCE).spef
}
proc report_misses {label} {
  puts [format "close: %s setup %.1f ps, tns %.1f ps, hold %.1f ps" $label \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]
}
report_misses before

# Pins of each net, so that a net which a repair left on the same pins can be
# given its extraction back (CLOSE_KEEP_EXTRACTION). A net that a change
# touches is estimated from its placement, and those estimates give a long
# routed wire about half its extracted resistance: in rxbuf-22 the stage
# timed its worst path at +65.9 ps on them, -193.4 ps once extracted, after
# threshold voltage swaps of that path's drivers had put its nets on
# estimates.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set ::extracted_pins {}
set ::kept_reports 0
if {$::env(CLOSE_KEEP_EXTRACTION) ne ""} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set ::extracted_pins [$net getName] [net_pins $net]
    }
  }
}

# A copy of an extraction without the named nets
proc drop_extraction {source target names} {
  set drop {}
  foreach name $names {
    dict set drop [string map {\\ {}} $name] 1
  }
  set ids {}
  set skip 0
  set in [open $source]
  set out [open $target w]
  while {[gets $in line] >= 0} {
    if {$skip} {
      if {$line eq "*END"} {
        set skip 0
      }
      continue
    }
    if {[regexp {^(\*\d+) (\S+)$} $line -> id name] && [dict exists $drop [string map {\\ {}} $name]]} {
      dict set ids $id 1
    } elseif {[regexp {^\*D_NET (\S+) } $line -> id] && [dict exists $ids $id]} {
      set skip 1
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  return [dict size $ids]
}
# Every net whose pins are those it had when extracted takes its extraction
# again, and only new nets and nets with other pins stay on estimates.
proc restore_extraction {label} {
  set changed {}
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $::extracted_pins $name] && [dict get $::extracted_pins $name] eq [net_pins $net]} {
      incr kept
    } else {
      lappend changed $name
    }
  }
  set spef [file join $::env(OUT) 5_4_kept.spef]
  set dropped [drop_extraction $::env(OUT)/$::env(CLOSE_SOURCE).spef $spef $changed]
  estimate_parasitics -placement
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
  file delete $spef
  puts "close: $kept nets on their own pins take their extraction again, [llength $changed] nets on estimates ($dropped of them extracted before)"
  report_misses $label
  # the worst path as timed here, to set beside the routed one
  incr ::kept_reports
  sta::redirect_file_begin [report_file 5_4_kept_$::kept_reports.rpt]
  puts $label
  report_checks -path_delay max -fields {cap slew fanout} -digits 1
  sta::redirect_file_end
}


# cell locations and masters before a round of changes
proc placement {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $before
}

set block [ord::get_db_block]
set before [placement]
global_route -start_incremental

# clock pin slew
# Leaf drivers whose registers see more than the limit at the slow corner
# step up in drive. The limit sits about a quarter above the clocks check's
# 60 ps at the typical corner, the ratio of the two corners on the channel's
# clone leaves (run channel-20). Those leaves hang on clock gate copies, and
# an ICGx4 with 28 registers gave 74.4 ps at TT.
set sizes [dict create]
foreach family $::env(CLOSE_CLOCK_SIZES) {
  set family [split $family ,]
  foreach master $family {
    dict set sizes $master [lrange $family [expr {[lsearch -exact $family $master] + 1}] end]
  }
}
proc slow_leaves {limit} {
  set leaves {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[catch {get_property $pin slew_max} slew] || $slew <= $limit} continue
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set leaves [[$driver getInst] getName] 1
    }
  }
  return [dict keys $leaves]
}
set limit $::env(CLOSE_CLOCK_SLEW)
set upsized 0
for {set round 0} {$round < 4} {incr round} {
  set leaves [slow_leaves $limit]
  set changed 0
  foreach leaf $leaves {
    set inst [$block findInst $leaf]
    set master [[$inst getMaster] getName]
    if {![dict exists $sizes $master] || ![llength [dict get $sizes $master]]} {
      puts "close: no larger driver for clock leaf $leaf ($master)"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $sizes $master] 0]]
    incr changed
  }
  incr upsized $changed
  if {!$changed} break
}
puts "close: $upsized clock leaf drivers stepped up, [llength [slow_leaves $limit]] leaves still over $limit ps"

# The estimates' wire resistance, scaled by CLOSE_ESTIMATE_RESISTANCE. On
# rxbuf-22's routed database the placement estimates of every net put the
# worst path at -22.0 ps against -193.4 ps extracted, and at -168.6 ps with
# twice the platform's resistance a micron. In a trial of the stage there,
# wire buffers that its electrical repair put on 100 um nets were timed at
# +3.0 ps on those estimates, and routed at -241.3 ps.
if {$::env(CLOSE_ESTIMATE_RESISTANCE) ne ""} {
  set stream [open $::env(SET_RC_TCL)]
  set rc [read $stream]
  close $stream
  if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)$} $rc -> ohms farads]} {
    error "close: no signal wire RC in $::env(SET_RC_TCL)"
  }
  set_wire_rc -signal -resistance [expr {$ohms * $::env(CLOSE_ESTIMATE_RESISTANCE)}] -capacitance $farads
  puts "close: signal wires estimated at [expr {$ohms * $::env(CLOSE_ESTIMATE_RESISTANCE)}] resistance, $farads capacitance a micron"
}

# Nets that a change below makes or touches are estimated from their
# placement. Without an estimate they carry no wire at all: a repair buffer
# that was timed on its pins drove 35 fF once routed, and the stage ended
# 164 ps under its own figure (rxbuf-17). The estimate follows the clock
# leaves' swaps, since repair after them stopped on an inconsistent state of
# the parasitics (EST-0104).
estimate_parasitics -placement
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(OUT)/$::env(CLOSE_SOURCE).spef
}

# data slew and capacitance
# Repair works to a limit under the specification's 320 ps, because a net
# that the router lengthens can end over it once extracted (an enable net of
# three widened gate copies at 359 ps in channel-21, estimated under 320 ps).
# Where the limit on wire length is set, every longer net is buffered,
# whatever its estimated slew.
set wire_limit {}
if {$::env(CLOSE_MAX_WIRE) ne ""} {
  set wire_limit [list -max_wire_length $::env(CLOSE_MAX_WIRE)]
}
set_max_transition $::env(CLOSE_SLEW_LIMIT) [current_design]
repair_electrical -max_utilization $::env(ECO_MAX_UTILIZATION) {*}$wire_limit
set_max_transition $::env(CLOSE_SLEW_LIMIT) [current_design]

# setup
# Threshold voltage swaps keep each cell's layout, so its wires stay. A level
# that routes every wire again may also size and buffer.
set setup_moves {}
if {$::env(CLOSE_SETUP_MOVES) ne ""} {
  set setup_moves [list -sequence $::env(CLOSE_SETUP_MOVES)]
}
repair_timing -setup {*}$setup_moves -setup_margin $::env(CLOSE_SETUP_MARGIN) \
  -max_utilization $::env(ECO_MAX_UTILIZATION)
report_misses "after swaps"
# With the extraction given back, the repair runs again while it gains.
if {$::env(CLOSE_KEEP_EXTRACTION) ne ""} {
  restore_extraction "on kept extraction"
  for {set round 0} {$round < $::env(CLOSE_KEEP_EXTRACTION)} {incr round} {
    set worst [sta::worst_slack_cmd max]
    if {$worst >= 0} break
    repair_timing -setup {*}$setup_moves -setup_margin $::env(CLOSE_SETUP_MARGIN) \
      -max_utilization $::env(ECO_MAX_UTILIZATION)
    restore_extraction "setup round [expr {$round + 1}] on kept extraction"
    if {[sta::worst_slack_cmd max] <= $worst} break
  }
}

# hold buffer recovery
# Hold buffers from the tree stage and the ECO were sized on estimated and
# global-route parasitics, and most keep 30 to 50 ps of hold slack once
# extracted (channel-21). A buffer whose slack in both modes exceeds its own
# delay at the slow corner by the margin is taken out, at most one a chain
# per round, because the slack of a chain's buffers is shared.
proc hold_slacks {names} {
  set slacks {}
  foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    read_constraints
    foreach name $names {
      set slack [get_property [get_pins $name/Y] slack_min]
      if {![string is double -strict $slack]} continue
      if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
        dict set slacks $name $slack
      }
    }
  }
  unset ::env(SIGNOFF_MODE)
  read_constraints
  return $slacks
}
proc hold_buffer {inst} {
  return [regexp {^hold\d+$} [$inst getName]]
}
set reroute {}
set recovered 0
set rounds 8
if {$::env(CLOSE_HOLD_RECOVERY_MARGIN) eq ""} {
  set rounds 0
}
for {set round 0} {$round < $rounds} {incr round} {
  set names {}
  foreach inst [$block getInsts] {
    if {[hold_buffer $inst]} {
      lappend names [$inst getName]
    }
  }
  set chains {}
  set chosen {}
  foreach {name slack} [lsort -real -decreasing -stride 2 -index 1 [hold_slacks $names]] {
    set net [[[$block findInst $name] findITerm A] getNet]
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [hold_buffer [$driver getInst]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [$net getFirstOutput]
    }
    # a buffer on an untimed path has no arrival, and stays
    if {[catch {expr {[get_property [get_pins $name/Y] arrival_max_rise] -
                      [get_property [get_pins $name/A] arrival_max_rise]}} delay]} continue
    if {[dict exists $chains [$net getName]] || $slack < $delay + $::env(CLOSE_HOLD_RECOVERY_MARGIN)} continue
    dict set chains [$net getName] 1
    lappend chosen $name
  }
  if {![llength $chosen]} break

  # remove_buffers fails inside an incremental route (GRT-0703), so the
  # loads are moved to the buffer's input by hand
  foreach name $chosen {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]]} continue
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    dict set reroute [$input getName] 1
    incr recovered
  }
}
puts "close: $recovered hold buffers taken out"

# The nets that took a removed buffer's loads lose their extraction, which
# no longer reaches the moved pins, and are estimated from their placement.
if {$recovered} {
  set spef [file join $::env(OUT) 5_4_recovered.spef]
  set dropped [drop_extraction $::env(OUT)/$::env(CLOSE_SOURCE).spef $spef [dict keys $reroute]]
  puts "close: $dropped of [dict size $reroute] nets that took loads estimated again"
  estimate_parasitics -placement
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
  file delete $spef
}
report_misses "after recovery"

# hold in both modes
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_constraints
  set untimed [get_clocks -quiet $::env(ECO_HOLD_UNTIMED_CLOCKS)]
  if {[llength $untimed]} {
    set_false_path -hold -from $untimed
    set_false_path -hold -to $untimed
  }
  repair_timing -hold -hold_margin $::env(CLOSE_HOLD_MARGIN) -max_utilization $::env(ECO_MAX_UTILIZATION) \
    -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)
}
unset ::env(SIGNOFF_MODE)
read_constraints
report_misses "after hold"

# A hold buffer goes in at its driver and drives the whole wire to the load.
# In rxbuf-18 one at a configuration input on the west edge drove 47.9 fF to
# a register of slice 0, at 526 ps of slew once routed. The nets that hold
# repair made are repaired for slew and capacitance again.
set_max_transition $::env(CLOSE_SLEW_LIMIT) [current_design]
repair_electrical -max_utilization $::env(ECO_MAX_UTILIZATION) {*}$wire_limit
report_misses "after electrical repair"

# Hold buffers can take a few ps from a tight setup path, which a second
# round of swaps gives back.
repair_timing -setup {*}$setup_moves -setup_margin $::env(CLOSE_SETUP_MARGIN) \
  -max_utilization $::env(ECO_MAX_UTILIZATION)
report_misses "after second swaps"
# The last swaps and the electrical repair were timed on estimates for the
# nets they touched. Hold is repaired once more on the extraction given back
# (in a trial on rxbuf-22's routed database it read -18.4 ps there, against
# +7.8 ps on the estimates), and the nets it makes are estimated.
if {$::env(CLOSE_KEEP_EXTRACTION) ne ""} {
  restore_extraction "after second swaps, on kept extraction"
  if {[sta::worst_slack_cmd min] < 0} {
    foreach mode {func shift} {
      set ::env(SIGNOFF_MODE) $mode
      read_constraints
      set untimed [get_clocks -quiet $::env(ECO_HOLD_UNTIMED_CLOCKS)]
      if {[llength $untimed]} {
        set_false_path -hold -from $untimed
        set_false_path -hold -to $untimed
      }
      repair_timing -hold -hold_margin $::env(CLOSE_HOLD_MARGIN) -max_utilization $::env(ECO_MAX_UTILIZATION) \
        -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)
    }
    unset ::env(SIGNOFF_MODE)
    read_constraints
    report_misses "after hold on kept extraction"
  }
}

# The new and resized cells are legalized alone, and only nets on cells that
# were added, moved or widened, and nets that took the loads of a removed
# hold buffer, lose their wires.
proc route_changes {before reroute} {
  set block [ord::get_db_block]
  set touched {}
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend touched $inst
      continue
    }
    set width [[[ord::get_db] findMaster [lindex [dict get $before $name] 1]] getWidth]
    if {$width != [[$inst getMaster] getWidth]} {
      lappend touched $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [$inst getLocation]} {
      lappend touched $inst
    }
  }
  global_route -end_incremental -allow_congestion

  set nets {}
  foreach name $reroute {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  foreach inst [lsort -unique $touched] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  if {$::env(CLOSE_REROUTE) eq "all"} {
    set nets {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "close: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [llength [lsort -unique $touched]] cells placed again, [dict size $nets] nets to route again"
  # A pin moved to another net keeps no access point, and the router then
  # stopped on it (DRT-1231) in channel-23 and rxbuf-18, so access is found
  # again for every pin. In rxbuf-21 it still stopped, on a pin of a net that
  # the stage had not touched, so the nets of the instance named in the stop
  # lose their wires too and the router runs again, up to
  # CLOSE_ACCESS_RETRIES times. Should it still stop, every wire is routed
  # again on the guides.
  if {$::env(CLOSE_REROUTE) ne "all"} {
    pin_access
  }
  set retries 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc [report_file 5_4_close_drc.rpt] -drc_report_iter_step 10 \
      -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    set insts {}
    foreach {line pin} $pins {
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst ne "NULL"} {
        lappend insts $inst
      }
    }
    set nets {}
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          dict set nets [$net getName] $net
        }
      }
    }
    if {$::env(CLOSE_REROUTE) eq "all" || ![dict size $nets] || $retries >= $::env(CLOSE_ACCESS_RETRIES)} {
      puts "close: detailed routing stopped ($message) after $retries retries, every wire is routed again"
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      detailed_route -output_drc [report_file 5_4_close_drc.rpt] -drc_report_iter_step 10 \
        -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
      break
    }
    incr retries
    dict for {name net} $nets {
      odb::dbWire_destroy [$net getWire]
    }
    puts "close: detailed routing stopped ($message) on [llength $insts] pins without access, [dict size $nets] nets of their instances routed again"
  }

  # Violations the router leaves at its last iteration are routed again on
  # their nets alone: channel-23's 74 (shorts and spacing beside three
  # widened gate copies and along the north edge) came to 0 that way.
  for {set round 0} {$round < 2} {incr round} {
    set names {}
    set report [open [report_file 5_4_close_drc.rpt]]
    foreach line [split [read $report] "\n"] {
      if {[regexp {srcs:(.*)} $line -> sources]} {
        foreach source [split [string trim $sources] " "] {
          if {[string match net:* $source]} {
            dict set names [string range $source 4 end] 1
          }
        }
      }
    }
    close $report
    if {![dict size $names]} break
    foreach name [dict keys $names] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "close: [dict size $names] nets in routing violations routed again"
    detailed_route -output_drc [report_file 5_4_close_drc.rpt] -drc_report_iter_step 10 \
      -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  }
  global_connect
}
route_changes $before [dict keys $reroute]
check_placement -verbose
save_stage 5_4_close

# No routing after extraction in one session: the detailed router then
# writes no minimum-area patches (channel-13), and a second round here left
# 9,000 routing violations and 5 wires short of the GDS in channel-22.
read_extracted_parasitics $::env(OUT)/5_4_close.spef
report_misses after
puts "close: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses once routed"
report_stage 5_4_close
