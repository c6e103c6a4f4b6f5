kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 0.8

[timing]
max_slew_ns = 1.0

[[timing.clock]]
name = "clk_core"
modes = ["func", "aging"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_smp"
modes = ["func", "aging"]
period_ns = 130.208
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "aging"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "smp_*"
modes = ["func", "aging"]
input_ns = [65.0, 65.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "evt_*"
modes = ["func", "aging"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["func", "aging"]
input_ns = [32.0, 32.0]
output_ns = [32.0, 32.0]
driver = "sg13g2_buf_2"
load_ff = 20

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_block_cycles"
max = 62933

[[goal]]
figure = "spike_capacity"
value = "bench_spikes_per_block * 16 / bench_lanes"
min = 10

[[goal]]
figure = "bench_event_latency_ns"
max = 2666667

[[goal]]
figure = "die_area_um2"
max = 11422267
