include = "signoff/csid.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/csid/base/1_synth.v"
odb = "build/flow/results/asap7/csid/base/6_final.odb"
gds = "build/flow/results/asap7/csid/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["flow/sdc/csid_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/csid_shift.sdc"]
