kind = "block"
kit = "asap7"
# Planned cells of the requirements: 14,000 of the top's own.
cells = 14000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "ld*"
modes = ["func"]
input_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "res*"
modes = ["func"]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "st*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rob*"
modes = ["func"]
input_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "drain*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "s_axi*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_searches_per_cycle"
min = 3.0

[[goal]]
figure = "bench_store_writes_per_cycle"
min = 1.0

[[goal]]
figure = "bench_load_latency_max"
max = 5

# Outline at RTL freeze: eight bump pitches by three, 440 x 165 um.
[[goal]]
figure = "die_area_um2"
min = 72590
max = 72610
