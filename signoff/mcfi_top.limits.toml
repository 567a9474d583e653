kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { disp_pll = 8.4 }

[[timing.clock]]
name = ["pix_clk"]
modes = ["func"]
period_ns = 0.842
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0

[[timing.clock]]
name = ["refclk"]
period_ns = 37.037

[[timing.clock]]
name = ["test_clk"]
modes = ["shift", "capture"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["src_*"]
modes = ["func"]
against = "pin"
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["mv_*"]
modes = ["func"]
against = "pin"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["sec_*"]
modes = ["func"]
against = "pin"
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["src_*", "mv_*", "sec_*", "apb_*", "presetn", "pix_rst_n", "ref_rst_n"]
modes = ["capture"]
optional = true
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_pixels_per_cycle"
min = 2.0

[[goal]]
figure = "die_area_um2"
max = 520000
