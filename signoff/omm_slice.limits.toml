kind = "block"
kit = "asap7"
cells = 44000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_64x256 = 3.5
fakeram7_128x64 = 1.5

# outline at RTL freeze: 54% start utilization beside the five macros
[[goal]]
figure = "die_area_um2"
max = 13222
