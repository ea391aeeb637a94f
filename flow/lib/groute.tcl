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
repair_electrical -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement {*}$::env(GROUTE_LEGALIZE_ARGS)
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

# Hold was repaired after the tree. Repair on global-route parasitics routes
# again after every buffer it adds, and took over half an hour without
# finishing a round in the channel, and 40 minutes in the buffer partition
# (run rxbuf-12), so the misses that routing leaves are repaired on the routed
# database.
repair_timing -setup -setup_margin 0 -max_utilization $::env(GROUTE_MAX_UTILIZATION) -repair_tns 100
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
