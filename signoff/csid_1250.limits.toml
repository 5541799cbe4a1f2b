kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

# speed grade 1.25 GHz: the same block, outline and pins as the 1.125 GHz grade, at 800 ps
[timing]
max_delay_ns = 0.800

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.800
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

# the neighbours run on the same core clock, so each side keeps its share of the period:
# report 40% (356 of 889 ps), weight load 55% (489 of 889 ps), eigenvector output 35% (311 of 889 ps)
[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["wld_*"]
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

[[timing.port]]
name = ["eig_*"]
modes = ["func"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]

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

# each SRAM's 1.6 mW at 1.125 GHz, scaled to 1.25 GHz
[power]
macro_mw.fakeram_256x64 = 1.78

[[goal]]
figure = "report_cycles_x_columns"
value = "bench_report_cycles * bench_array_columns"
max = 32000

# the 1.125 GHz grade's outline: 289.440 x 180.900 um bounding box, northeast quarter notched
[[goal]]
figure = "die_area_um2"
max = 52360
