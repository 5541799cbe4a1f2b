include = ["signoff/csid.limits.toml", "signoff/csid_bumps.toml", "signoff/csid_common.toml", "signoff/csid_modes.toml"]
design = "design.json"
# csid's final database with cells swapped to RVT in place, flat
patience = 4

[vars]
start = "build/flow/results/asap7/csid/base"
recovered = "build/flow/results/asap7/csid/recovered"

[files]
synth = "$start/1_2_yosys.v"
odb = "$recovered/6_final.odb"
gds = "$recovered/6_final.gds"

# The recovery changes only the threshold flavour of cells, each within its footprint and with the
# same pins, so the logic, every place, the pins, the outline and every wire stand as csid left them.
# The clock tree keeps its cells, and only its sinks' flavour may change.
[frozen]
start = "$start/6_final.odb"
keep = ["logic", "pins", "outline", "placement", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
