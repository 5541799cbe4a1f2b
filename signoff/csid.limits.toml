kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 0.889

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = ["wld_*"]
modes = ["func"]
input_ns = [0.0, 0.489]
output_ns = [0.0, 0.489]

[[timing.port]]
name = ["eig_*"]
modes = ["func"]
input_ns = [0.0, 0.311]
output_ns = [0.0, 0.311]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.6

[[goal]]
figure = "report_cycles_x_columns"
value = "bench_report_cycles * bench_array_columns"
max = 32000

# outline fixed at RTL freeze: 289.440 x 180.900 um bounding box, northeast quarter notched
[[goal]]
figure = "die_area_um2"
max = 52360
