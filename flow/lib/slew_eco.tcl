source flow/lib/common.tcl
load_stage $::env(SLEW_SOURCE)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::env(GROUTE_LAYERS) -clock $::env(GROUTE_CLOCK_LAYERS)
if {![grt::have_routes]} {
  error "slew: the database holds no global route"
}
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(OUT)/$::env(SLEW_SOURCE).spef
}
set block [ord::get_db_block]

proc report_misses {label} {
  puts [format "slew: %s setup %.1f ps, hold %.1f ps, %d slew misses over %s ps" $label \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] \
    [sta::max_slew_violation_count] $::env(SLEW_ECO_LIMIT)]
}

# load pins over the limit at either corner, by net
# The closing stage repairs slew on placement estimates, which give a long
# wire on the lower layers about half its extracted resistance. Routed, the
# far loads of such a net end over the limit while the stage read them well
# under it (channel-27: 11 loads 55 um east of a BUFx10 at 318.5 ps).
set_max_transition $::env(SLEW_ECO_LIMIT) [current_design]
report_misses before
with_output_to_variable text { report_check_types -max_slew -violators -no_line_splits }
set nets {}
set over {}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
  # The report names the pin as sta does. The database keeps an instance
  # name's brackets escaped (rxbuf-25's slices) and a macro pin's bare
  # (channel-27's wd_in[21]), so the pin is looked up in both forms.
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set slash [string last / $pin]
    set instance [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [$block findITerm "$instance/[string range $pin [expr {$slash + 1}] end]"]
  }
  if {$iterm eq "NULL"} {
    error "slew: no pin $pin in the database"
  }
  set net [$iterm getNet]
  if {[$net getSigType] ne "SIGNAL"} continue
  dict set nets [$net getName] $net
  dict lappend over [$net getName] $iterm
}

# A buffer goes halfway between the driver and the centroid of the loads and
# takes every load, so that each half of the wire carries a quarter of its
# delay. Where a level sets SLEW_ECO_SPLIT, only the loads over the limit
# move to the buffer, and where at least that many do and the two halves of
# them, split at the median along the longer side of their box, lie apart,
# each half gets a buffer halfway to its own centroid. In channel-30 the net
# from a BUFx16f to two groups of 8 of the tx_framer's select registers
# 50 um east read 320.2 ps at its far loads and lay on the worst path. One
# buffer halfway to the centroid of every load, a buffer beside the driver
# among them, cost 61 ps of setup.
proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc sta_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  return $pins
}

set split_loads [expr {[info exists ::env(SLEW_ECO_SPLIT)] && $::env(SLEW_ECO_SPLIT) ne "" ? $::env(SLEW_ECO_SPLIT) : 0}]
global_route -start_incremental
set count 0
dict for {name net} $nets {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads] || [llength [$net getBTerms]]} {
    puts "slew: $name left alone, it has no driving cell or drives a port"
    continue
  }
  if {$split_loads} {
    set far {}
    foreach iterm [lsort -unique [dict get $over $name]] {
      if {![$iterm isOutputSignal]} {
        lappend far $iterm
      }
    }
    if {[llength $far]} {
      set loads $far
    }
  }
  set groups {}
  if {$split_loads && [llength $loads] >= $split_loads} {
    set xs {}
    set ys {}
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set keyed {}
    foreach iterm $loads x $xs y $ys {
      lappend keyed [list [expr {$axis ? $y : $x}] $iterm]
    }
    set keyed [lsort -real -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] {
      set iterms {}
      foreach entry $part {
        lappend iterms [lindex $entry 1]
      }
      lappend groups $iterms
    }
    lassign [centroid [lindex $groups 0]] first_x first_y
    lassign [centroid [lindex $groups 1]] second_x second_y
    if {hypot($first_x - $second_x, $first_y - $second_y) < [ord::microns_to_dbu 2.0]} {
      set groups {}
    }
  }
  set box [[$driver getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[llength $groups]} {
    set placed {}
    foreach iterms $groups {
      lassign [centroid $iterms] load_x load_y
      set location [list [ord::dbu_to_microns [expr {round(($x + $load_x) / 2)}]] \
        [ord::dbu_to_microns [expr {round(($y + $load_y) / 2)}]]]
      insert_buffer -buffer_cell $::env(SLEW_ECO_BUFFER) -load_pins [sta_pins $iterms] -location $location \
        -buffer_name slew_eco_$count -net_name slew_eco_net_$count
      lappend placed "[llength $iterms] at $location"
      incr count
    }
    puts "slew: $name, [llength $loads] loads over the limit, split: [join $placed {, }]"
    continue
  }
  lassign [centroid $loads] load_x load_y
  set location [list [ord::dbu_to_microns [expr {round(($x + $load_x) / 2)}]] \
    [ord::dbu_to_microns [expr {round(($y + $load_y) / 2)}]]]
  insert_buffer -buffer_cell $::env(SLEW_ECO_BUFFER) -load_pins [sta_pins $loads] -location $location \
    -buffer_name slew_eco_$count -net_name slew_eco_net_$count
  puts "slew: $name, [llength $loads] loads, buffered at $location"
  incr count
}

# clock leaves over the clock limit at the slow corner
# A leaf whose gate is already the largest of its family gets a clone of the
# gate, with the same inputs, for the half of its sinks beyond the median
# along the longer side of their box, placed at their centroid. In rxbuf-24 an
# ICGx8DC drove 31 flops within 14 um by 14 um over 4.2 kohm of wire, 24 ps
# of slew at its output and 77 ps at the far flops (TT).
set split 0
set split_nets {}
if {[info exists ::env(SLEW_ECO_CLOCK_LIMIT)] && $::env(SLEW_ECO_CLOCK_LIMIT) ne ""} {
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] && ![string match BUF* [[$inst getMaster] getName]]} continue
    set output {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set sinks {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        set sinks {}
        break
      }
      set slew [get_property [sta::find_pin "[[$iterm getInst] getName]/CLK"] slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
      lappend sinks $iterm
    }
    if {[llength $sinks] < 2 || $worst <= $::env(SLEW_ECO_CLOCK_LIMIT)} continue
    set xs {}
    set ys {}
    foreach iterm $sinks {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set box [$inst getBBox]
    set own [expr {$axis ? [$box yMin] : [$box xMin]}]
    set keyed {}
    foreach iterm $sinks x $xs y $ys {
      lappend keyed [list [expr {$axis ? $y : $x}] $iterm $x $y]
    }
    set keyed [lsort -real -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set low [lrange $keyed 0 [expr {$half - 1}]]
    set high [lrange $keyed $half end]
    set median [lindex $keyed $half 0]
    set moved [expr {$own <= $median ? $high : $low}]
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split"]
    foreach iterm [$inst getITerms] {
      if {$iterm eq $output || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set clone_net [odb::dbNet_create $block "[$net getName]_split"]
    $clone_net setSigType CLOCK
    [$clone findITerm [[$output getMTerm] getName]] connect $clone_net
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $moved {
      lassign $entry key iterm x y
      $iterm disconnect
      $iterm connect $clone_net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $clone setLocation [expr {round($sum_x / [llength $moved])}] [expr {round($sum_y / [llength $moved])}]
    $clone setPlacementStatus PLACED
    lappend split_nets $net
    puts [format "slew: clock leaf %s, %d sinks up to %.1f ps, %d moved to %s" [$inst getName] [llength $sinks] \
      $worst [llength $moved] [$clone getName]]
    incr split
  }
}
if {!$count && !$split} {
  error "slew: no net to buffer and no clock leaf to split"
}

# The buffers and gate clones are legalized alone, and only their nets lose
# their wires: the clone's inputs, the leaf it splits and its own net.
set held {}
foreach inst [$block getInsts] {
  if {[string match slew_eco_* [$inst getName]] || [string match *_split [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -allow_congestion
foreach inst [$block getInsts] {
  if {![string match slew_eco_* [$inst getName]] && ![string match *_split [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
foreach net $split_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# A pin beside a new buffer can lose its access point, and the router then
# stops on it (DRT-1231, top-23 on a station register's SE pin). As in the
# closing stage, the nets of the instances named in the stop lose their
# wires and the router runs again, up to CLOSE_ACCESS_RETRIES times, and
# should it still stop, every wire is routed again on the guides.
pin_access
set retries 0
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc [report_file 5_6_slew_drc.rpt] -drc_report_iter_step 10 \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  set nets {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  if {![dict size $nets] || $retries >= $::env(CLOSE_ACCESS_RETRIES)} {
    puts "slew: detailed routing stopped ($message) after $retries retries, every wire is routed again"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc [report_file 5_6_slew_drc.rpt] -drc_report_iter_step 10 \
      -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
    break
  }
  incr retries
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "slew: detailed routing stopped ($message), [dict size $nets] nets of the instances without access routed again"
}
global_connect
check_placement -verbose
save_stage 5_6_slew

# no routing after extraction in one session (see the closing stage)
read_extracted_parasitics $::env(OUT)/5_6_slew.spef
set_max_transition $::env(SLEW_ECO_LIMIT) [current_design]
report_misses after
report_stage 5_6_slew
