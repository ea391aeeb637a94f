source /opt/signoff/sdc.tcl

# Sign-off names the mode in SIGNOFF_MODE. The flow runs without it, as func.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [dict get {func 914 shift 10000} $mode]

# core clock
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test mode
# scan_en and test_mode are static, 1 in shift and 0 in func, and the flow
# holds them too. Left free, scan_en would be timed at the 914 ps of func into
# the enable of every clock gate, a path that exists only at the 10 ns of
# shift. Hold on shift paths therefore needs its own pass in shift mode.
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
# test_mode is held with scan_en for the same reason
set_case_analysis [expr {$mode eq "shift"}] [get_ports test_mode]

# drivers and loads
# The timing views are written without a driving cell, because
# write_timing_model would add its delay to every arc of the view.
if {![info exists ::env(VIEW_CORNER)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM views are typical only, so they get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# partition budgets
# Every port is registered at the edge. An output leaves within 35% of the
# period after the mean clock arrival, and an input leaves 45% before capture.
set outside [at_mean_arrival core_clk]
set input_budget [expr {round(0.55 * 914)}]
set output_budget [expr {round(0.65 * 914)}]

# channel interfaces
set_input_delay {*}$outside -max $input_budget [get_ports rxq*]
set_input_delay {*}$outside -min 0 [get_ports rxq*]
set_output_delay {*}$outside -max $output_budget [get_ports {pfc* credit*}]
set_output_delay {*}$outside -min 0 [get_ports {pfc* credit*}]

# host receive interfaces
# host_rx_ready selects the next value of 27 flops per slice without a
# register of its own, and keeps the input budget all the same.
set_output_delay {*}$outside -max $output_budget [get_ports {host_rx*_data* host_rx*_valid host_rx*_last host_rx*_prio*}]
set_output_delay {*}$outside -min 0 [get_ports {host_rx*_data* host_rx*_valid host_rx*_last host_rx*_prio*}]
set_input_delay {*}$outside -max $input_budget [get_ports host_rx*_ready]
# host_rx_ready comes from the top's port without a register between, timed
# there against a top register whose clock at FF comes about 10 ps before
# the partitions' mean, and with no reconvergence credit. Its paths inside
# spread by about 140 ps at FF (the view of rxbuf-22 asks 142.6 ps of hold
# and -1.8 ps of setup at host_rx0_ready), so the short ones take hold delay
# here, where the long one keeps its setup: the top missed hold by 10.8 ps
# at FF on that pin in top-17, and had 24.2 ps of setup at SS there.
set_input_delay {*}$outside -min -30 [get_ports host_rx*_ready]

# registers and reset
set_input_delay {*}$outside -max $input_budget [get_ports {cfg_* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_* rst_n}]

# scan
set_input_delay {*}$outside -max $input_budget [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
