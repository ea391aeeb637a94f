source flow/lib/common.tcl
load_stage 4_cts
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
keep_wrapper_cells
set_routing_layers -signal $::env(GROUTE_LAYERS) -clock $::env(GROUTE_CLOCK_LAYERS)

# layer adjustments
# Only M2 and M4 run horizontally below M6, and a partition's horizontal nets
# between its logic columns must pass through the bands and the gap between
# the macro rows. With half of M2 and three quarters of M4 the channel
# overflowed by 5,219 (run channel-10), with 70% and 90% by 894 on the same
# placement, so those two layers keep that much. M3 and M5 keep the
# platform's 25% reserve for vias and pin access.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M5 0.25

# The router finishes even where it overflows, so that the congestion map
# of a bad floorplan can be read.
file delete -force [report_file 5_1_groute_congestion.rpt]
global_route -allow_congestion -verbose \
  -congestion_report_file [report_file 5_1_groute_congestion.rpt]
estimate_parasitics -global_routing
report_stage 5_1_groute_unrepaired

# repair on global-route parasitics
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement {*}$::env(GROUTE_LEGALIZE_ARGS)
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 0 -max_utilization $::env(GROUTE_MAX_UTILIZATION) -repair_tns 100

# hold
# The router takes leaf clock nets on M2 and M3 like signals, while the tree
# stage estimates every clock net on M5, so a routed leaf can arrive 70 ps
# later than the tree stage expected. Where that leaves more hold misses than
# the routed ECO can take (11,103 in the buffer partition, run rxbuf-11), they
# are repaired here, before the incremental routing, as the stock flow does.
if {$::env(GROUTE_REPAIR_HOLD)} {
  foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    read_constraints
    set untimed [get_clocks -quiet $::env(GROUTE_HOLD_UNTIMED_CLOCKS)]
    if {[llength $untimed]} {
      set_false_path -hold -from $untimed
      set_false_path -hold -to $untimed
    }
    repair_timing -hold -hold_margin $::env(GROUTE_HOLD_MARGIN) -max_utilization $::env(GROUTE_MAX_UTILIZATION) \
      -max_buffer_percent $::env(GROUTE_HOLD_BUFFER_PERCENT)
  }
  unset ::env(SIGNOFF_MODE)
  read_constraints
}
global_route -start_incremental
detailed_placement {*}$::env(GROUTE_LEGALIZE_ARGS)
file delete -force [report_file 5_1_groute_congestion_repaired.rpt]
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file [report_file 5_1_groute_congestion_repaired.rpt]
check_placement -verbose
estimate_parasitics -global_routing

report_stage 5_1_groute
report_vt_share [report_file 5_1_groute.vt]
save_stage 5_1_groute
