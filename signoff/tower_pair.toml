include = "signoff/tower_pair.limits.toml"
design = "designs/tower_pair.json"

[files]
synth = "build/tower_pair/results/1_synth.v"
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
