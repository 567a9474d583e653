kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 1.5, fakeram7_256x32 = 0.5 }

[[timing.clock]]
name = ["pix_clk"]
modes = ["func"]
period_ns = 0.842
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["test_clk"]
modes = ["shift", "capture"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "die_area_um2"
max = 40000
