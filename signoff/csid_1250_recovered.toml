include = ["signoff/csid_1250.limits.toml", "signoff/csid_bumps.toml", "signoff/csid_common.toml", "signoff/csid_1250_modes.toml"]
# release 2.0: csid_1250's final database with cells swapped to RVT in place, flat
design = "build/1250/design.json"
patience = 4

[vars]
start = "build/flow/results/asap7/csid/1250"
recovered = "build/flow/results/asap7/csid/1250_recovered"

[files]
synth = "$start/1_2_yosys.v"
odb = "$recovered/6_final.odb"
gds = "$recovered/6_final.gds"

# the swaps keep the logic, every place, the pins, the outline and every wire
[frozen]
start = "$start/6_final.odb"
keep = ["logic", "pins", "outline", "placement", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Release 2.0 keeps release 1.3's power: at most 5% over the workload energy of release 1.3's
# recovered database, 2,294.0 nJ in the sign-off of run 019 (csid_lp_recovered). The figure rests on
# the fakeram model's power, which is an estimate.
[[goal]]
figure = "workload_energy_nj"
max = 2409
