source flow/lib/common.tcl
load_stage 5_1_groute
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(GROUTE_LAYERS) -clock $::env(GROUTE_CLOCK_LAYERS)

# The guides are kept in the database, and a missing set means that the
# global route stage did not finish.
if {![grt::have_routes]} {
  error "droute: the database holds no global route"
}

# detailed routing
detailed_route -output_drc [report_file 5_2_route_drc.rpt] -drc_report_iter_step 10 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
save_stage 5_2_route
