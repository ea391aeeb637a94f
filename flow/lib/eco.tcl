source flow/lib/common.tcl
# Where some clocks are left untimed here, their hold was repaired at the
# fast corner alone first (untimed_hold.tcl).
if {$::env(ECO_HOLD_UNTIMED_CLOCKS) ne ""} {
  load_stage 5_3_untimed
} else {
  load_stage 5_2_route
}
# Hold delay cells that the placement stages keep out, taken for their delay
# per area. The HB cells are on the platform's don't-use list for pin access,
# which the detailed router then has to show.
if {[llength $::env(ECO_HOLD_CELLS)]} {
  unset_dont_use $::env(ECO_HOLD_CELLS)
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::env(GROUTE_LAYERS) -clock $::env(GROUTE_CLOCK_LAYERS)
if {![grt::have_routes]} {
  error "eco: the database holds no global route"
}

# No extraction before routing here. With the extracted parasitics read,
# the detailed router wrote no minimum-area patch at all (run channel-13:
# none against about 38,000), and sign-off failed routing and DRC.

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# clock leaves
# The clock stage before this one read the routed tree on extracted
# parasitics and listed the leaves that depart from the tree stage's balance.
# They are corrected here, on a database without extraction, before hold is
# repaired against them.
# The changes are made inside an incremental route, so that the global
# router follows their nets. Made outside it, two new delay cells in front of
# gate copies kept no route to their gates (run channel-20).
source flow/lib/skew.tcl
set resized {}
set index 0
global_route -start_incremental
set changes [open $::env(OUT)/reports/5_3_clock_eco.txt]
foreach line [split [read $changes] "\n"] {
  if {$line eq ""} continue
  # split, not list parsing, because leaf names hold escaped brackets
  lassign [split $line " "] action leaf value
  set inst [$block findInst $leaf]
  switch $action {
    delay {
      for {set count 0} {$count < $value} {incr count} {
        delay_leaf $inst [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)] eco_[incr index]
      }
    }
    upsize {
      $inst swapMaster [[ord::get_db] findMaster $value]
      lappend resized $leaf
    }
    default {
      error "eco: unknown clock change $line"
    }
  }
}
close $changes
global_route -end_incremental -allow_congestion
puts "eco: $index clock delay cells added, [llength $resized] clock leaves upsized"

# hold repair
# Repair reads global-route parasitics, because on extracted ones it did not
# finish its first round in 20 minutes in the channel (1,477 endpoints).
# Hold paths are short, so the two differ little on them.
estimate_parasitics -global_routing
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_constraints
  # a divided clock's latency mixes the corners in one session, so its
  # hold is left to sign-off, which times one corner at a time
  set untimed [get_clocks -quiet $::env(ECO_HOLD_UNTIMED_CLOCKS)]
  if {[llength $untimed]} {
    set_false_path -hold -from $untimed
    set_false_path -hold -to $untimed
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(ECO_MAX_UTILIZATION) \
    -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)
}
unset ::env(SIGNOFF_MODE)
read_constraints

# The incremental routing starts after repair, as in the stock flow. Started
# before it, the buffer partition's ECO stopped on congestion (GRT-0232, run
# rxbuf-11).
global_route -start_incremental

# Only the new buffers are legalized. With every cell free, legalization
# moved the neighbours of 375 hold buffers in the channel, 9,124 nets lost
# their wires and the detailed router stood at 308,057 violations.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getName] ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -allow_congestion

# Every wire is routed again on the guides. Kept wires beside the new ones
# left pins without access (DRT-1231) and broken guides in an earlier trial.
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr nets
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $nets nets to route again"
detailed_route -output_drc [report_file 5_3_eco_drc.rpt] -drc_report_iter_step 10 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

global_connect
check_placement -verbose
save_stage 5_3_eco

read_extracted_parasitics $::env(OUT)/5_3_eco.spef
report_stage 5_3_eco
