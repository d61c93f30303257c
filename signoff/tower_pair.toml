include = "signoff/tower_pair.limits.toml"
design = "designs/tower_pair.json"

[files]
synth = "build/tower_pair/results/1_2_yosys.v"
odb = "build/tower_pair/results/6_final.odb"
gds = "build/tower_pair/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tower_pair/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tower_pair/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and the chain are put in by the flow after synthesis"

[[timing.port]]
name = ["slot_*"]
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["tp_*"]
modes = ["func"]
output_ns = [0.0, 6.5]

[[timing.port]]
name = ["cfg_addr*"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["cfg_rdata*"]
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[extra_bench]]
top = "tower_pair_tb"
files = ["tb/gila_tpg_bench_pkg.sv", "tb/tower_pair_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3", "+test=error_window"]

[[allow]]
what = "constant_output"
names = ["cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "bits 23:22 and 31:30 are reserved in every partition configuration register and read as zero"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "bits 23:22 and 31:30 are reserved in every partition configuration register and writes to them are ignored"
