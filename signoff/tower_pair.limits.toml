kind = "block"
kit = "sky130hd"
cells = 28000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

[[goal]]
figure = "die_area_um2"
max = 312000.0
