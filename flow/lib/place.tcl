source flow/lib/common.tcl
source flow/lib/scan.tcl
load_stage 2_2_pdn
keep_wrapper_cells
check_constraints
set_routing_layers -signal $::env(PLACE_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)

# global placement
# Routability mode is left off: the congestion in a partition comes from the
# buses along the macro columns, which cell inflation cannot relieve.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# scan chains
scan_stitch

estimate_parasitics -placement
report_stage 3_1_global

# electrical repair and timing repair
repair_design -slew_margin 10 -cap_margin 10
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -setup_margin 0 -max_utilization $::env(PLACE_MAX_UTILIZATION) -repair_tns 100
}
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

check_supplies
report_stage 3_place
report_vt_share [report_file 3_place.vt]
save_stage 3_place
