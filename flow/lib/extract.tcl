source flow/lib/common.tcl
load_stage $::env(EXTRACT_STAGE)
read_extracted_parasitics $::env(OUT)/$::env(EXTRACT_STAGE).spef
