# Field-lookup partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_256x32 = 0.9
macro_mw.fakeram_256x64 = 1.4
macro_mw.fakeram_256x128 = 2.4

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 193.97 x 149.04 um, 1.30:1 at 50% starting utilization
[[goal]]
figure = "die_area_um2"
max = 28910
