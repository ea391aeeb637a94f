include = ["signoff/llr_top.limits.toml", "signoff/llr_top.bumps.toml"]
design = "designs/llr_top.json"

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

[[macro]]
name = "llr_rxbuf"
lef = "$build/llr_rxbuf/llr_rxbuf.lef"
gds = "$build/llr_rxbuf/6_final.gds"
lib = { slow = "$build/llr_rxbuf/llr_rxbuf_slow.lib", typical = "$build/llr_rxbuf/llr_rxbuf_typical.lib", fast = "$build/llr_rxbuf/llr_rxbuf_fast.lib" }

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
reason = "outside resets, asserted asynchronously and released through reset_sync"

