kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.1428
uncertainty_ns = [0.05, 0.2143]

[[timing.clock]]
name = ["smp_clk"]
modes = ["func"]
period_ns = 8.3333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["core_clk", "smp_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["core_clk", "smp_clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["core_rst_n", "smp_rst_n", "test_mode", "scan_en"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["sample_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["tap_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["soft_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_block_cycles"
max = 8192

[[goal]]
figure = "latency_less_solve_cycles"
value = "bench_latency_cycles - 4096 / bench_lanes"
max = 13452

# outline at RTL freeze: 50% utilization, 2.2:1 (2902.08 x 1319.22 um)
[[goal]]
figure = "die_area_um2"
max = 3830000
