kind = "block"
kit = "asap7"
cells = 44000                       # twice the estimate of 22,000

[limits]
ir_drop_pct = 1.0                   # share of the 3% budget

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 4.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.914
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "die_area_um2"             # outline at 50% starting utilization, frozen with the RTL
max = 60200
