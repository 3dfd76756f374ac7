kind = "block"
kit = "asap7"
cells = 50000                    # twice the partition's estimate of 25,000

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

# POWER AND LAYERS
[limits]
ir_drop_pct = 1.0                # the partition's share of 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 4.0

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 18700                      # 59.724 x 312.39 um at 52% starting utilization
