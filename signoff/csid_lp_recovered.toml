include = ["signoff/csid.limits.toml", "signoff/csid_bumps.toml", "signoff/csid_common.toml", "signoff/csid_modes.toml"]
# Release 1.3: csid_lp's final database with cells swapped to RVT in place, flat
design = "build/lp/design.json"
patience = 4

[vars]
start = "build/flow/results/asap7/csid/lp"
recovered = "build/flow/results/asap7/csid/lp_recovered"

[files]
synth = "$start/1_2_yosys.v"
odb = "$recovered/6_final.odb"
gds = "$recovered/6_final.gds"

# as for csid_recovered: the swaps keep the logic, every place, the pins, the outline and every wire
[frozen]
start = "$start/6_final.odb"
keep = ["logic", "pins", "outline", "placement", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Release 1.3's power target: at least 10% under release 1.2's leakage-recovered database on the
# same workload at 889 ps, whose sign-off (runs/016_clean_checkout_pass.rst, csid_recovered) read
# 67.1456 mW and 3,515.94 nJ over 52,362.989 ns, in no more cycles for a report than its 7,412.
# The figures rest on the fakeram model's power, which is an estimate (the README's power notes).
[[goal]]
figure = "power_mw"
max = 60.431

[[goal]]
figure = "workload_energy_nj"
max = 3164.349

[[goal]]
figure = "bench_report_cycles"
max = 7412
