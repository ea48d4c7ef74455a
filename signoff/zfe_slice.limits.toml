kind = "block"
kit = "asap7"
cells = 36000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 0.8

[power]
macro_mw.fakeram_256x128 = 3.0

# Outline at RTL freeze: 54% utilization of the frozen slice
[[goal]]
figure = "die_area_um2"
max = 21250
