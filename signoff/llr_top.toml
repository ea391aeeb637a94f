include = "signoff/llr_top.limits.toml"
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

# Bumps stand on a 50 um pitch for each rail, VDD from (25, 25) and VSS from
# (50, 50). Each feeds the M9 straps under its 16 um pad.
[power]
sources.VDD = [
  ["M9", 24.480, 25.000],
  ["M9", 78.480, 25.000],
  ["M9", 121.680, 25.000],
  ["M9", 175.680, 25.000],
  ["M9", 218.880, 25.000],
  ["M9", 229.680, 25.000],
  ["M9", 272.880, 25.000],
  ["M9", 326.880, 25.000],
  ["M9", 370.080, 25.000],
  ["M9", 380.880, 25.000],
  ["M9", 424.080, 25.000],
  ["M9", 478.080, 25.000],
  ["M9", 24.480, 75.000],
  ["M9", 78.480, 75.000],
  ["M9", 121.680, 75.000],
  ["M9", 175.680, 75.000],
  ["M9", 218.880, 75.000],
  ["M9", 229.680, 75.000],
  ["M9", 272.880, 75.000],
  ["M9", 326.880, 75.000],
  ["M9", 370.080, 75.000],
  ["M9", 380.880, 75.000],
  ["M9", 424.080, 75.000],
  ["M9", 478.080, 75.000],
  ["M9", 24.480, 125.000],
  ["M9", 78.480, 125.000],
  ["M9", 121.680, 125.000],
  ["M9", 175.680, 125.000],
  ["M9", 218.880, 125.000],
  ["M9", 229.680, 125.000],
  ["M9", 272.880, 125.000],
  ["M9", 326.880, 125.000],
  ["M9", 370.080, 125.000],
  ["M9", 380.880, 125.000],
  ["M9", 424.080, 125.000],
  ["M9", 478.080, 125.000],
  ["M9", 24.480, 175.000],
  ["M9", 78.480, 175.000],
  ["M9", 121.680, 175.000],
  ["M9", 175.680, 175.000],
  ["M9", 218.880, 175.000],
  ["M9", 229.680, 175.000],
  ["M9", 272.880, 175.000],
  ["M9", 326.880, 175.000],
  ["M9", 370.080, 175.000],
  ["M9", 380.880, 175.000],
  ["M9", 424.080, 175.000],
  ["M9", 478.080, 175.000],
  ["M9", 24.480, 225.000],
  ["M9", 78.480, 225.000],
  ["M9", 121.680, 225.000],
  ["M9", 175.680, 225.000],
  ["M9", 218.880, 225.000],
  ["M9", 229.680, 225.000],
  ["M9", 272.880, 225.000],
  ["M9", 326.880, 225.000],
  ["M9", 370.080, 225.000],
  ["M9", 380.880, 225.000],
  ["M9", 424.080, 225.000],
  ["M9", 478.080, 225.000],
  ["M9", 24.480, 275.000],
  ["M9", 78.480, 275.000],
  ["M9", 121.680, 275.000],
  ["M9", 175.680, 275.000],
  ["M9", 218.880, 275.000],
  ["M9", 229.680, 275.000],
  ["M9", 272.880, 275.000],
  ["M9", 326.880, 275.000],
  ["M9", 370.080, 275.000],
  ["M9", 380.880, 275.000],
  ["M9", 424.080, 275.000],
  ["M9", 478.080, 275.000],
  ["M9", 24.480, 325.000],
  ["M9", 78.480, 325.000],
  ["M9", 121.680, 325.000],
  ["M9", 175.680, 325.000],
  ["M9", 218.880, 325.000],
  ["M9", 229.680, 325.000],
  ["M9", 272.880, 325.000],
  ["M9", 326.880, 325.000],
  ["M9", 370.080, 325.000],
  ["M9", 380.880, 325.000],
  ["M9", 424.080, 325.000],
  ["M9", 478.080, 325.000],
]
sources.VSS = [
  ["M9", 51.480, 50.000],
  ["M9", 94.680, 50.000],
  ["M9", 105.480, 50.000],
  ["M9", 148.680, 50.000],
  ["M9", 202.680, 50.000],
  ["M9", 245.880, 50.000],
  ["M9", 256.680, 50.000],
  ["M9", 299.880, 50.000],
  ["M9", 343.080, 50.000],
  ["M9", 353.880, 50.000],
  ["M9", 397.080, 50.000],
  ["M9", 451.080, 50.000],
  ["M9", 494.280, 50.000],
  ["M9", 505.080, 50.000],
  ["M9", 51.480, 100.000],
  ["M9", 94.680, 100.000],
  ["M9", 105.480, 100.000],
  ["M9", 148.680, 100.000],
  ["M9", 202.680, 100.000],
  ["M9", 245.880, 100.000],
  ["M9", 256.680, 100.000],
  ["M9", 299.880, 100.000],
  ["M9", 343.080, 100.000],
  ["M9", 353.880, 100.000],
  ["M9", 397.080, 100.000],
  ["M9", 451.080, 100.000],
  ["M9", 494.280, 100.000],
  ["M9", 505.080, 100.000],
  ["M9", 51.480, 150.000],
  ["M9", 94.680, 150.000],
  ["M9", 105.480, 150.000],
  ["M9", 148.680, 150.000],
  ["M9", 202.680, 150.000],
  ["M9", 245.880, 150.000],
  ["M9", 256.680, 150.000],
  ["M9", 299.880, 150.000],
  ["M9", 343.080, 150.000],
  ["M9", 353.880, 150.000],
  ["M9", 397.080, 150.000],
  ["M9", 451.080, 150.000],
  ["M9", 494.280, 150.000],
  ["M9", 505.080, 150.000],
  ["M9", 51.480, 200.000],
  ["M9", 94.680, 200.000],
  ["M9", 105.480, 200.000],
  ["M9", 148.680, 200.000],
  ["M9", 202.680, 200.000],
  ["M9", 245.880, 200.000],
  ["M9", 256.680, 200.000],
  ["M9", 299.880, 200.000],
  ["M9", 343.080, 200.000],
  ["M9", 353.880, 200.000],
  ["M9", 397.080, 200.000],
  ["M9", 451.080, 200.000],
  ["M9", 494.280, 200.000],
  ["M9", 505.080, 200.000],
  ["M9", 51.480, 250.000],
  ["M9", 94.680, 250.000],
  ["M9", 105.480, 250.000],
  ["M9", 148.680, 250.000],
  ["M9", 202.680, 250.000],
  ["M9", 245.880, 250.000],
  ["M9", 256.680, 250.000],
  ["M9", 299.880, 250.000],
  ["M9", 343.080, 250.000],
  ["M9", 353.880, 250.000],
  ["M9", 397.080, 250.000],
  ["M9", 451.080, 250.000],
  ["M9", 494.280, 250.000],
  ["M9", 505.080, 250.000],
  ["M9", 51.480, 300.000],
  ["M9", 94.680, 300.000],
  ["M9", 105.480, 300.000],
  ["M9", 148.680, 300.000],
  ["M9", 202.680, 300.000],
  ["M9", 245.880, 300.000],
  ["M9", 256.680, 300.000],
  ["M9", 299.880, 300.000],
  ["M9", 343.080, 300.000],
  ["M9", 353.880, 300.000],
  ["M9", 397.080, 300.000],
  ["M9", 451.080, 300.000],
  ["M9", 494.280, 300.000],
  ["M9", 505.080, 300.000],
]
