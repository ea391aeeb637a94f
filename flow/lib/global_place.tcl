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
save_stage 3_1_global

