kind = "block"
kit = "asap7"
cells = 34000                    # twice the top's own estimate of 17,000

[timing]

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                # 900 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# SCAN SHIFT
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.035]

# PORT BUDGETS
[[timing.port]]
name = "core_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "sched_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]

# POWER AND LAYERS
[limits]
ir_drop_pct = 2.0                # the top's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each bank_pair instance carries its own sign-off's power, which counts
# 4 mW per SRAM, so the top sets no macro power of its own.

# PERFORMANCE
[[goal]]
figure = "bench_accesses_per_cycle"
min = 6.0

[[goal]]
figure = "bench_load_latency_cycles"
max = 6

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 286000                     # 378.0 x 756.0 um, from the partition outline and 12 um channels
