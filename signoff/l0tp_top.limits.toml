kind = "block"
kit = "ihp-sg13g2"
cells = 56000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "exp_clk"
modes = ["func"]
period_ns = 24.95
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "exp_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.75]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "exp_ts_reset"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "exp_burst_*"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "trig_*"
modes = ["func"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]

[[goal]]
figure = "bench_search_interval_cycles"
max = 4.0

[[goal]]
figure = "bench_trigger_latency_cycles"
max = 22

[[goal]]
figure = "bench_frame_close_cycles"
max = 4

[[goal]]
figure = "die_area_um2"
max = 7000000
