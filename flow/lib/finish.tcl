source flow/lib/common.tcl
load_stage $::env(FINISH_SOURCE)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

# filler
filler_placement $::env(FINISH_FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

# final views
write_db $::env(OUT)/6_final.odb
write_def $::env(OUT)/6_final.def
write_verilog $::env(OUT)/6_final.v

# report on extracted parasitics
read_extracted_parasitics $::env(OUT)/6_final.spef
report_stage 6_final
report_vt_share [report_file 6_final.vt]
