# Hold of the clocks that the ECO leaves untimed, repaired at the fast
# corner in a session that reads that corner alone.
#
# With both corners in one session, a generated clock takes its latency
# partly from the other corner: on a divide-by-two clock behind a register
# and four buffers, a two-corner session read 184.0 ps of latency at the fast
# corner where a session with the fast corner alone reads 106.9 ps. The ECO
# and the closing stage therefore leave hold to and from the AXI domain's
# clocks out, and in run top-15 sign-off, which times one corner a session,
# found s_axi_awaddr 8.7 ps short of hold at FF into the AXI write register
# in both modes. This session repairs only those paths, on global-route
# parasitics as the ECO does, and the ECO starts from its database.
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

load_stage 5_2_route
if {[llength $::env(ECO_HOLD_CELLS)]} {
  unset_dont_use $::env(ECO_HOLD_CELLS)
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::env(GROUTE_LAYERS) -clock $::env(GROUTE_CLOCK_LAYERS)
if {![grt::have_routes]} {
  error "untimed hold: the database holds no global route"
}
estimate_parasitics -global_routing

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# Every pair of clocks that the ECO times is set false for hold here, so
# that only paths that start or end on an untimed clock are repaired.
proc time_untimed_only {} {
  set untimed {}
  foreach clock [get_clocks -quiet $::env(ECO_HOLD_UNTIMED_CLOCKS)] {
    lappend untimed [get_name $clock]
  }
  if {![llength $untimed]} {
    error "untimed hold: no clock matches $::env(ECO_HOLD_UNTIMED_CLOCKS) in mode $::env(SIGNOFF_MODE)"
  }
  set timed {}
  foreach clock [all_clocks] {
    if {[get_name $clock] ni $untimed} {
      lappend timed $clock
    }
  }
  if {[llength $timed]} {
    set_false_path -hold -from $timed -to $timed
  }
}
set summary [open [report_file 5_3_untimed_hold.txt] w]
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_constraints
  time_untimed_only
  set worst [expr {1e12 * [sta::worst_slack_cmd min]}]
  report_checks -path_delay min -group_path_count 5 -digits 1 > [report_file 5_3_untimed_hold_$mode.rpt]
  set count [llength [$block getInsts]]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(ECO_MAX_UTILIZATION) \
    -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)
  set line [format "untimed hold: %s fast hold %.1f ps before, %.1f ps after, %d cells added" $mode $worst \
    [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {[llength [$block getInsts]] - $count}]]
  puts $line
  puts $summary $line
}
close $summary
unset ::env(SIGNOFF_MODE)
read_constraints

# Only the new buffers are legalized, inside an incremental route, as in
# the ECO. The ECO then routes every wire again.
global_route -start_incremental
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
check_placement -verbose
save_stage 5_3_untimed
