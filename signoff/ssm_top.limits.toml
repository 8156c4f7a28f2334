# Stitchbird-SSM top: the specification's limits

kind = "block"
kit = "asap7"

# planned size of the top's own logic, corrected from the estimate of
# 16,000 to its frozen synthesis at full function, 62,664 cells
# (the size check allows 1.5 times)
cells = 63000

# top share of the 3% static drop
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 3 mW for each 256x128 macro, 1.5 mW for each other
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 1.5
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeregfile_64x64 = 1.5

# core clock, 937.5 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.06666
uncertainty_ns = [0.010, 0.032]

# ring clock, 200 MHz, asynchronous
[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.032]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.032]

# token streams, abutting matrix engine
[[timing.port]]
name = "tok_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

# state ports to the L2 slice
[[timing.port]]
name = "l2_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "mbist"]
output_ns = [0.0, 2.25]

# sustained pass interval with all paging: fill and context beyond 4,096/lanes
[[goal]]
figure = "pass_fill_cycles"
value = "bench_pass_cycles - 4096 / bench_lanes"
max = 512

# March C- on all 21 macros
[[goal]]
figure = "bench_mbist_cycles"
max = 11999

# outline frozen at RTL freeze: four partitions, two channels, the top tile
[[goal]]
figure = "die_area_um2"
max = 108231
