kind = "block"
kit = "asap7"
cells = 100000

[timing]

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["cap_clk"]
modes = ["func", "capture"]
period_ns = 2.0345
uncertainty_ns = [0.010, 0.061]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["dfe_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = ["res_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0

[[goal]]
figure = "bench_pass_interval_cycles"
max = 8192

[[goal]]
figure = "bench_replay_latency_cycles"
max = 5

# outline fixed at RTL freeze: 299.70 x 199.80 um less the northeast notch
[[goal]]
figure = "die_area_um2"
min = 59879
max = 59881
