kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["cd_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["eq_*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["bw_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[goal]]
figure = "bench_output_bits_per_cycle"
min = 512

[[goal]]
figure = "bench_loop_latency_cycles"
max = 20

[[goal]]
figure = "bench_phase_latency_cycles"
max = 26

[[goal]]
figure = "die_area_um2"
max = 128000
