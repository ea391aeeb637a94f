source flow/lib/common.tcl
source flow/lib/scan.tcl
load_stage 2_2_pdn
keep_wrapper_cells
check_constraints
set_routing_layers -signal $::env(PLACE_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)

# global placement
# Routability mode is left off: the congestion in a partition comes from the
# buses along the macro columns, which cell inflation cannot relieve.
# The timing-driven passes repair slew on a placement that is still spread
# out, and kept, that put 1,365 buffers into the channel at an overflow of
# 0.63. They are now only estimates, and placement repairs the final one.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 \
  -keep_resize_below_overflow 0

# scan chains
scan_stitch
save_stage 3_1_global

