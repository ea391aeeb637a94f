kind = "block"
kit = "asap7"
cells = 20000                       # twice the own estimate of 10,000, partitions hardened

[limits]
ir_drop_pct = 2.0                   # 3% shared out, 1.0% to each partition

[routing]
top_layer = "M7"                    # h-tree and buses on M6 and M7
top_supply_layer = "M9"             # power on M8 and M9

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.914
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "axi_clk*"
modes = ["func"]
period_ns = 1.828                   # divided clock and its forwarded copy
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0                    # scan shift
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "axi_clk*"
modes = ["shift"]
period_ns = 20.0                    # present only if the divider runs in shift
uncertainty_ns = [0.008, 0.025]
optional = true

[[timing.port]]
name = "pcs_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.730]             # against axi_clk
output_ns = [0.0, 0.730]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_channel_gbps"       # slowest channel, sustained run
min = 200.0

[[goal]]
figure = "bench_nack_replay_cycles" # idle transmitter
max = 10

[[goal]]
figure = "bench_xoff_pfc_cycles"    # idle link
max = 12

[[goal]]
figure = "die_area_um2"             # partitions at their frozen outlines, 12 um channels
max = 179400
