include = ["signoff/csid.limits.toml", "signoff/csid_bumps.toml", "signoff/csid_common.toml", "signoff/csid_modes.toml"]
# release 1.3 before leakage recovery: the RTL of eco/lp_power.patch, built by make lp-final
design = "build/lp/design.json"
# about 115,000 cells after the tree and repair, flat
patience = 4

[files]
synth = "build/flow/results/asap7/csid/lp/1_2_yosys.v"
odb = "build/flow/results/asap7/csid/lp/6_final.odb"
gds = "build/flow/results/asap7/csid/lp/6_final.gds"
