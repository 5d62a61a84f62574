kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "tag_*"
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_tagged_pixels_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_tag_latency_cycles"
max = 5

[[goal]]
figure = "tag_latency_spread"
value = "bench_max_tag_latency_cycles - bench_min_tag_latency_cycles"
max = 0

[[goal]]
figure = "die_area_um2"
min = 3660000
max = 3850000
