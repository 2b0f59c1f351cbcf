kind = "block"
kit = "ihp-sg13g2"
cells = 11000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 0.9

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.25

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["ring_clk", "tck"]
modes = ["func", "shift", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.19]

[[timing.port]]
name = ["clk", "ring_clk", "tck"]
modes = ["func", "shift", "bist"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["pix*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.06]
output_ns = [0.0, 4.06]
driver = "sg13g2_buf_1"
load_ff = 20.0

[[timing.port]]
name = ["out*"]
modes = ["func", "bist"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[goal]]
figure = "bench_scene_pixels_per_kcycle"
min = 980

[[goal]]
figure = "die_area_um2"
max = 15500000
