include = ["signoff/llr_top.limits.toml", "signoff/llr_top.bumps.toml"]
design = "designs/llr_top.json"
patience = 4

[vars]
build = "build"

[files]
synth = "$build/llr_top/1_synth.v"
odb = "$build/llr_top/6_final.odb"
gds = "$build/llr_top/6_final.gds"

# Ports without a budget in the specification. The scan ports get half a
# period in func, and shift keeps the functional delays against its 10 ns
# clock, so the least of them binds there.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.457]
output_ns = [0.0, 0.457]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "core_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "axi_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[mode]]
name = "func"
sdc = ["constraints/llr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llr_top.sdc"]

[[macro]]
name = "llr_channel"
lef = "$build/llr_channel/llr_channel.lef"
gds = "$build/llr_channel/6_final.gds"
lib = { slow = "$build/llr_channel/llr_channel_slow.lib", typical = "$build/llr_channel/llr_channel_typical.lib", fast = "$build/llr_channel/llr_channel_fast.lib" }
report = "$build/signoff/llr_channel/report.json"

[[macro]]
name = "llr_rxbuf"
lef = "$build/llr_rxbuf/llr_rxbuf.lef"
gds = "$build/llr_rxbuf/6_final.gds"
lib = { slow = "$build/llr_rxbuf/llr_rxbuf_slow.lib", typical = "$build/llr_rxbuf/llr_rxbuf_typical.lib", fast = "$build/llr_rxbuf/llr_rxbuf_fast.lib" }
report = "$build/signoff/llr_rxbuf/report.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and until then the RTL ties the scan outputs low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
reason = "outside resets, asserted asynchronously into the clear of the first stage of reset_sync alone (for the divider through one OR gate of both), whose output feeds only its second stage; that stage is an ordinary register, so every register behind it and the AXI handshake outputs take the reset and its release at a clock edge"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_channel*.scan_in", "u_rxbuf.scan_in"]
modes = ["func"]
reason = "scan inputs, under a setup-only false path in func, where scan_en is held low (case analysis, and a testbench assertion) so that they reach only the unselected scan input of each chain's first register; timed in shift against the 10 ns test clock"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
         "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
         "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
         "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
         "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no register is wider than 16 bits, so the two upper data bytes and their strobes select nothing"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, and the interface ignores the byte offset in the two low address bits"

[[allow]]
what = "latch"
names = ["scan_lockup_20_1", "scan_lockup_21_1", "scan_lockup_22_1"]
reason = "lockup latches where a scan chain passes from one clock's registers to another's, clocked by the registers before them"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) and SLVERR (2), so bit 0 of each response is always 0"

[[coverage.exclude]]
module = "queue_manager"
text = ["link_first <= first_beat ? spare_block : frame_first_block"]
reason = "a frame is never linked on its first beat, because the channel never marks a first beat as last. The shortest frame has three beats, and a frame cut by an INIT beat ends on its second beat or later and is dropped"
