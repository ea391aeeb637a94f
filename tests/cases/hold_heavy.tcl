# A placed channel whose hold was repaired to a margin of 120 ps, so that
# hold buffers take far more than their share of the cell area.
source flow/lib/common.tcl
load_stage 3_place
estimate_parasitics -placement
repair_timing -hold -hold_margin 120 -max_buffer_percent 100 -max_utilization 100
write_db $::env(SHARES_DATABASE)
