# Batch splitter: the specification's limits
kind = "block"
kit = "asap7"
cells = 47000

[limits]
ir_drop_pct = 2.0
clock_slew_ps = 45

[power]
macro_mw = { fakeram_256x64 = 2.0 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_slew_ns = 0.070
max_delay_ns = 1.176

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Port budgets by interface
[[timing.port]]
name = "index_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "cluster*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = "cluster*"
load_ff = 10.0

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Throughput and latency from the sustained workload
[[goal]]
figure = "bench_triangle_batch_cycles"
max = 24.0

[[goal]]
figure = "bench_vertex_batch_cycles"
max = 16.0

[[goal]]
figure = "bench_first_word_cycles"
max = 10.0

# Outline fixed at RTL freeze: 48% starting utilization at about 1.2:1
[[goal]]
figure = "die_area_um2"
max = 30970.0
