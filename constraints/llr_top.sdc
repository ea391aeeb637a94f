source /opt/signoff/sdc.tcl

# Sign-off names the mode in SIGNOFF_MODE. The flow runs without it, as func
# with scan_en free, so that shift paths get hold repair too.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set period [dict get {func 914 shift 10000} $mode]
# The flow repairs hold in shift at the functional period, because a delay
# cell that a shift pass adds also sits on the functional path. At 10 ns,
# top-16's ECO put two HB4xp67 cells on host_rx0_ready, 210 ps at SS, and
# left -184.9 ps of setup in func.
if {$mode eq "shift" && [info exists ::env(ECO_SHIFT_PERIOD)]} {
  set period $::env(ECO_SHIFT_PERIOD)
}

# core clock
create_clock -name core_clk -period $period [get_ports core_clk]

# test mode
# test_mode is static, 1 in shift and 0 otherwise. It selects the test clock
# mux, so the flow holds it too, or the AXI domain would be timed on core_clk.
set_case_analysis [expr {$mode eq "shift"}] [get_ports test_mode]
# scan_en is static too, 1 in shift and 0 otherwise. Unlike the partitions,
# the top holds it in the flow as well, because from the west pin it crosses
# the die to all five partitions, a path that exists only at the 10 ns of
# shift. Hold on shift paths therefore needs its own pass in shift mode.
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]

# axi clock
if {$mode eq "func"} {
  # The divided clock is declared on the buffer after the divider register,
  # because one on the register's own output stops the tree builder.
  create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 \
    [get_pins u_clock_divider.u_gate/Y]
  # forwarded copy, through the test clock mux, for the AXI master
  create_generated_clock -name axi_clk_out -source [get_pins u_clock_mux.u_mux/Y] -master_clock axi_clk \
    -divide_by 1 [get_ports axi_clk_out]
} else {
  # In shift the test clock mux gives the AXI domain core_clk, so the
  # forwarded clock follows core_clk.
  create_generated_clock -name axi_clk_out -source [get_pins u_clock_mux.u_mux/Y] -master_clock core_clk \
    -divide_by 1 [get_ports axi_clk_out]
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers.
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk_out]

# pcs interfaces
set_input_delay {*}$core_outside -max 410 [get_ports pcs_rx*]
set_input_delay {*}$core_outside -min 0 [get_ports pcs_rx*]
set_output_delay {*}$core_outside -max 365 [get_ports pcs_tx*]
set_output_delay {*}$core_outside -min 0 [get_ports pcs_tx*]

# host interfaces
set host_inputs [get_ports {host_tx*_data* host_tx*_valid host_tx*_last host_tx*_prio* host_rx*_ready}]
set host_outputs [get_ports {host_tx*_ready host_tx*_pause* host_rx*_data* host_rx*_valid host_rx*_last host_rx*_prio*}]
set_input_delay {*}$core_outside -max 455 $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max 455 $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# axi interface
# The AXI master is clocked by axi_clk_out, so the AXI ports count from that
# clock at the port.
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
  s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
  s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$axi_outside -max 730 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 730 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# resets
# core_rst_n and axi_rst_n reach only the asynchronous clear of each reset
# synchronizer's first stage, an ordinary cell that feeds its second stage
# alone; axi_rst_n and core_rst_n also reach the divider's synchronizer through
# one OR gate. Every register behind a synchronizer, and the AXI handshake
# outputs, take the reset from its second stage, an ordinary register, at a
# clock edge. The pins are bounded to one core period without a hold check.
set_max_delay -ignore_clock_latency 914 -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]

# The divider's running register holds the AXI handshake outputs idle while
# axi_clk is stopped. It changes only at a core edge at which axi_clk rises or
# is held low, so the next rising edge of axi_clk_out comes two core periods
# after it or later; the testbench asserts this at the ports in every run (an
# AXI handshake output that changes is never followed by a rising edge of
# axi_clk_out at the next core edge). The multiplier counts core_clk, the
# launching clock. In shift the AXI domain runs on core_clk, and the path
# keeps one period.
if {$mode eq "func"} {
  set running [get_pins u_clock_divider.u_running/CLK]
  set_multicycle_path -setup -start 2 -from $running -to [get_ports {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid}]
  set_multicycle_path -hold -start 1 -from $running -to [get_ports {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid}]
}
# scan
set scan_budget [expr {round(0.5 * $period)}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
# In func scan_en is held low, so the chains carry no function and neither
# their ports nor the scan inputs of the top's flops have setup to meet. The
# testbench asserts that scan_en and test_mode stay low in every functional
# run. Hold is still checked, against the zero delays above at the ports, and
# shift times the chains at 10 ns. The top's chains cross from the station
# channel to the AXI registers in the west strip through a lockup latch on
# the falling edge, half a core period that the wire across the die does not
# fit (-189.6 ps at global routing in top-20).
if {$mode eq "func"} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
  # the synthesized netlist has no scan flops yet
  set scan_inputs [get_pins -quiet */SI]
  if {[llength $scan_inputs]} {
    set_false_path -setup -to $scan_inputs
  }
}
