kind = "block"
kit = "asap7"
cells = 32000

# Revision C of the top at 1.125 GHz, a metal-only change on release 1.2's layout: the same limits as the top.
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "lkp*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "cp_*"
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = "rp_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[goal]]
figure = "bench_lookups_per_cycle"
min = 8.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 22

[[goal]]
figure = "bench_hit_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_install_latency_cycles"
max = 6

[[goal]]
figure = "bench_install_skew_cycles"
max = 0

[[goal]]
figure = "bench_merge_latency_cycles"
max = 7

[[goal]]
figure = "die_area_um2"
min = 254200
max = 254300
