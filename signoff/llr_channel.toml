include = "signoff/llr_channel.limits.toml"
design = "designs/llr_channel.json"

[vars]
build = "build"

[files]
synth = "$build/llr_channel/1_synth.v"
odb = "$build/llr_channel/6_final.odb"
gds = "$build/llr_channel/6_final.gds"

# Partition budgets: an output leaves within 35% of the period after the mean
# clock arrival, and an input leaves 45% of it before the capture edge.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.503]
output_ns = [0.0, 0.594]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/llr_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llr_channel.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and until then the RTL ties the scan outputs low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no test clock mux, and test_mode comes in only to keep the scan ports alike at every level"
