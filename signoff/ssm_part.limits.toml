# Stitchbird-SSM partition: the specification's limits

kind = "block"
kit = "asap7"

# planned size, the estimate of 22,000 cells (the size check allows 1.5 times)
cells = 22000

# partition share of the 3% static drop
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# state macros
[power]
macro_mw.fakeram_256x128 = 3.0

# core clock, 937.5 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.06666
uncertainty_ns = [0.010, 0.032]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.032]

# outline frozen at RTL freeze from the 52% utilization
[[goal]]
figure = "die_area_um2"
max = 15348
