kind = "block"
kit = "asap7"
cells = 58000

[limits]
ir_drop_pct = 1.4
clock_slew_ps = 40

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_slew_ns = 0.070

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.68965
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "key*"
modes = ["func"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = "res*"
modes = ["func"]
output_ns = [0.0, 0.345]

[[timing.port]]
name = "reg*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[goal]]
figure = "bench_lookups_per_cycle"
min = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 22

# outline from six partitions at 66% utilization, channels of at most 12 um
# and the 64.8 um spine
[[goal]]
figure = "die_area_um2"
max = 224800
