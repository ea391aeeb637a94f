"""Each partition instance of the top with its sign-off power in W and its own
static drop in mV, read from the partitions' sign-off reports, for the top's
IR check (checks/top_ir.tcl). Prints nothing and fails if a figure is missing."""
import json
import sys

INSTANCES = {"llr_channel": ["u_channel0", "u_channel1", "u_channel2", "u_channel3"], "llr_rxbuf": ["u_rxbuf"]}

fields = []
for level, instances in INSTANCES.items():
    with open(f"{sys.argv[1]}/{level}/report.json") as stream:
        figures = json.load(stream)["figures"]
    power_w = figures["power_mw"] / 1000.0
    drop_mv = figures["ir_drop_mv"]
    for instance in instances:
        fields += [instance, f"{power_w:.6g}", f"{drop_mv:.4g}"]
print(" ".join(fields))
