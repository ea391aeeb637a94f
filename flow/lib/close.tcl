source flow/lib/common.tcl
load_stage 5_3_eco
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::env(GROUTE_LAYERS) -clock $::env(GROUTE_CLOCK_LAYERS)
if {![grt::have_routes]} {
  error "close: the database holds no global route"
}

# The last misses are read on the extracted parasitics of the ECO's routed
# database. Nets that a change below touches are estimated from the global
# route again, and every other net keeps its extraction.
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(OUT)/5_3_eco.spef
}
proc report_misses {label} {
  puts [format "close: %s setup %.1f ps, tns %.1f ps, hold %.1f ps" $label \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]
}
report_misses before

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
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

# data slew and capacitance
repair_design -max_utilization $::env(ECO_MAX_UTILIZATION)

# setup
# Threshold voltage swaps keep each cell's layout, so its wires stay.
repair_timing -setup -sequence vt_swap -setup_margin $::env(CLOSE_SETUP_MARGIN) \
  -max_utilization $::env(ECO_MAX_UTILIZATION)
report_misses "after swaps"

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

# Hold buffers can take a few ps from a tight setup path, which a second
# round of swaps gives back.
repair_timing -setup -sequence vt_swap -setup_margin $::env(CLOSE_SETUP_MARGIN) \
  -max_utilization $::env(ECO_MAX_UTILIZATION)
report_misses "after second swaps"

# legalize the new and resized cells only
set touched {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend touched $inst
    continue
  }
  set master [lindex [dict get $before $name] 1]
  set width [[[ord::get_db] findMaster $master] getWidth]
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

# routing
# Only nets on cells that were added, moved or widened lose their wires.
set nets {}
foreach inst [lsort -unique $touched] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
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
detailed_route -output_drc [report_file 5_4_close_drc.rpt] -drc_report_iter_step 10 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

global_connect
check_placement -verbose
save_stage 5_4_close

read_extracted_parasitics $::env(OUT)/5_4_close.spef
report_misses after
report_stage 5_4_close
