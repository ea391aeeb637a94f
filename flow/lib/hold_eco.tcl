# Hold at the fast corner, in a session that reads that corner alone, on a
# routed database and its extraction (HOLD_SOURCE). A two-corner session
# gives a generated clock part of the slow corner's latency, so the closing
# stage read -0.5 ps of hold where sign-off found -10.0 ps at FF from the
# AXI registers into the partitions' pins (top-20).
source flow/lib/common.tcl

# the fast corner alone
proc read_views {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  suppress_message STA 1111
  suppress_message STA 1140
  suppress_message PPL 70
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  define_corners fast
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_FAST_LIBS)] {
    read_liberty -corner fast $lib
  }
}

load_stage $::env(HOLD_SOURCE)
if {[llength $::env(ECO_HOLD_CELLS)]} {
  unset_dont_use $::env(ECO_HOLD_CELLS)
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::env(GROUTE_LAYERS) -clock $::env(GROUTE_CLOCK_LAYERS)
if {![grt::have_routes]} {
  error "hold: the database holds no global route"
}
# One round a session (HOLD_ROUND): the first from HOLD_SOURCE, the second
# from the first's result when that still misses on its extraction, as one
# endpoint of top-20 did (-3.8 ps into the buffer partition's threshold
# pins). Within the first round's session the repair re-estimated that
# endpoint's nets at +10.5 ps and left it, so the second starts afresh.
set round $::env(HOLD_ROUND)

# nets that the repair makes or splits are estimated from their placement
estimate_parasitics -placement
read_spef $::env(OUT)/$::env(HOLD_SOURCE).spef

set worst {}
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_constraints
  set_propagated_clock [all_clocks]
  lappend worst [expr {1e12 * [sta::worst_slack_cmd min]}]
}
puts [format "hold: round %d, fast hold %.1f ps (func) and %.1f ps (shift) before" $round {*}$worst]
if {$round > 1 && [tcl::mathfunc::min {*}$worst] >= 0} {
  puts "hold: round $round not needed"
  exit
}

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

global_route -start_incremental
set summary [open [report_file 5_7_hold.txt] [expr {$round == 1 ? "w" : "a"}]]
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_constraints
  set_propagated_clock [all_clocks]
  set start [expr {1e12 * [sta::worst_slack_cmd min]}]
  report_checks -path_delay min -group_path_count 5 -digits 1 > [report_file 5_7_hold_${mode}_$round.rpt]
  set count [llength [$block getInsts]]
  repair_timing -hold -hold_margin $::env(HOLD_ECO_MARGIN) -max_utilization $::env(ECO_MAX_UTILIZATION)
  set line [format "hold: round %d, %s fast hold %.1f ps before, %.1f ps after, %d cells added" $round $mode \
    $start [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {[llength [$block getInsts]] - $count}]]
  puts $line
  puts $summary $line
}
close $summary
unset ::env(SIGNOFF_MODE)
read_constraints
set_propagated_clock [all_clocks]

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
if {![llength $added]} {
  error "hold: round $round added no cell"
}

# The new buffers are legalized alone, and only their nets lose their wires.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -allow_congestion
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
pin_access
detailed_route -output_drc [report_file 5_7_hold_drc_$round.rpt] -drc_report_iter_step 10 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
global_connect
check_placement -verbose
save_stage 5_7_hold

read_extracted_parasitics $::env(OUT)/5_7_hold.spef
set worst {}
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_constraints
  set_propagated_clock [all_clocks]
  lappend worst [expr {1e12 * [sta::worst_slack_cmd min]}]
}
puts [format "hold: round %d, fast hold %.1f ps (func) and %.1f ps (shift) after routing" $round {*}$worst]
