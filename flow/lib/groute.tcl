source flow/lib/common.tcl
load_stage 4_cts
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
keep_wrapper_cells
set_routing_layers -signal $::env(GROUTE_LAYERS) -clock $::env(GROUTE_CLOCK_LAYERS)

# layer adjustments
# M2 keeps half of its tracks, because the cells' M1 pins are reached on M2
# and the rails take a track a row. The other layers keep the platform's 25%
# reserve for vias and pin access.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M5 0.25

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
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

# Hold was repaired after the tree. Repair on global-route parasitics took
# over half an hour without finishing a round in the channel, so the misses
# that routing leaves are repaired on the routed database.
repair_timing -setup -setup_margin 0 -max_utilization $::env(GROUTE_MAX_UTILIZATION) -repair_tns 100
global_route -start_incremental
detailed_placement
file delete -force [report_file 5_1_groute_congestion_repaired.rpt]
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file [report_file 5_1_groute_congestion_repaired.rpt]
check_placement -verbose
estimate_parasitics -global_routing

report_stage 5_1_groute
report_vt_share [report_file 5_1_groute.vt]
save_stage 5_1_groute
