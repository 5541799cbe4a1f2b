include = ["signoff/csid_1250.limits.toml", "signoff/csid_bumps.toml", "signoff/csid_common.toml", "signoff/csid_1250_modes.toml"]
# release 2.0, the 1.25 GHz grade before leakage recovery, built by make 1250-final
design = "build/1250/design.json"
# about 115,000 cells after the tree and repair, flat
patience = 4

[files]
synth = "build/flow/results/asap7/csid/1250/1_2_yosys.v"
odb = "build/flow/results/asap7/csid/1250/6_final.odb"
gds = "build/flow/results/asap7/csid/1250/6_final.gds"
