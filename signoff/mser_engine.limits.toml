kind = "block"
kit = "ihp-sg13g2"
cells = 100000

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
ir_drop_pct = 0.7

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

[[goal]]
figure = "die_area_um2"
max = 3300000
