include = "signoff/gila_tpg.limits.toml"
design = "design.json"
patience = 4

[vars]
pair_views = "build/tower_pair/abstract"

[files]
synth = "build/gila_tpg/results/1_2_yosys.v"
odb = "build/gila_tpg/results/6_final.odb"
gds = "build/gila_tpg/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gila_tpg/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gila_tpg/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["u_bank*/u_sram/addr0*", "u_bank*/u_sram/addr1*", "u_bank*/u_sram/wmask0*"]
reason = "the macro's Liberty limits these pins to a 0.04 ns transition, which no cell of the kit can drive; they are held to the design's 1.0 ns limit"

[[macro]]
name = "tower_pair"
lef = "$pair_views/tower_pair.lef"
gds = "build/tower_pair/results/6_final.gds"
lib = { slow = "$pair_views/tower_pair_slow.lib", typical = "$pair_views/tower_pair_typical.lib", fast = "$pair_views/tower_pair_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[0]", "scan_out[0]"]
stage = "layout"
reason = "the top's own scan flops and chain are put in by the flow after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-stage synchronizer"

[[crossing]]
scheme = "static"
from = ["u_pair*.cfg_rdata[22]", "u_pair*.cfg_rdata[23]", "u_pair*.cfg_rdata[30]", "u_pair*.cfg_rdata[31]"]
to = ["u_reg_block.config_data"]
reason = "reserved bits of the partition's configuration read data: config_registers drives bits 31:30 and 23:22 as 0 for every address, so they are constants, which the partition's timing view shows without a clock"

[[extra_bench]]
top = "gila_tpg_mode_tb"
files = ["tb/gila_tpg_bench_pkg.sv", "tb/gila_tpg_mode_tb.sv"]
plusargs = ["+test=bypass +seed=1", "+test=bypass +seed=2", "+test=last_bx +seed=1"]

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of both responses is always 0"
