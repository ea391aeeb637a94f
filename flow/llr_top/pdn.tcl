source flow/lib/common.tcl
load_stage 2_1_floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# M8 and M9 carry the power of the whole block. The top's own cells reach
# them through M5 straps between the partitions, and M6 and M7 stay free for
# the clock tree and the buses.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_M8_WIDTH) -spacing 3.8 -pitch $::env(PDN_STRAP_PITCH) -offset $::env(PDN_M8_OFFSET)
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch $::env(PDN_STRAP_PITCH) -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacks from M5 to M8 keep one column of six cuts at 78 nm. pdngen's
# default packed the V6 cuts 34 nm apart and landed on M6 as tall as the M8
# strap (1.6 um), which broke V6.S.1-2-3 and M6.W.2 at sign-off (run top-7).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
# the default via arrays between M8 and M9 break the deck's cut spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions
# Their supply pins are the M5 straps, joined to M8 by via stacks. The halo
# is kept on the east and west only. With it on the north and south too, the
# M5 straps over the north port strip stopped half a micron short of the
# rail beside the buffer partition, and the cells on that rail found the
# ground grid only through 470 um of M1 and M2 (VSS drop 885% at the strip's
# east end, run top-11).
define_pdn_grid -name partitions -macro -cells {llr_channel llr_rxbuf} -halo {1.08 0 1.08 0}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_2_pdn
