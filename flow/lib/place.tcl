source flow/lib/common.tcl
# Placement goes on in a session of its own, because repair_design crashed
# on a pin of a cell that the scan stitching had removed (SIGSEGV in
# dbITerm::getInst) when it ran in the session of the global placement.
load_stage 3_1_global
keep_wrapper_cells
set_routing_layers -signal $::env(PLACE_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)

estimate_parasitics -placement
report_stage 3_1_global

# port buffers
buffer_ports -inputs -outputs

# electrical repair and timing repair
# scan_en and test_mode are held by case analysis, and repair_design leaves a
# constant net alone, so the hold is lifted while it runs. Left as it was,
# scan_en drove 4,395 scan and gate enables of the channel with 153 ns of slew.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
read_constraints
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
