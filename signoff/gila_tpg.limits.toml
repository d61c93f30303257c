kind = "block"
kit = "sky130hd"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 24.95
uncertainty_ns = [0.05, 0.35]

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

[[timing.port]]
name = ["link*"]
modes = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = ["tp_*"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_cycles_per_crossing"
max = 2.0

[[goal]]
figure = "bench_bank_latency_cycles"
max = 7.0

[[goal]]
figure = "die_area_um2"
max = 7447500.0
