kind = "block"
kit = "asap7"
cells = 140000

[limits]
size_ratio = 1.0
ir_drop_pct = 0.8

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9009
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 1.6
fakeram7_64x256 = 1.6
fakeram_256x128 = 2.8

# outline at RTL freeze: 63% utilization with macros counted, 320.544 x 162.540 um
[[goal]]
figure = "die_area_um2"
max = 52102
