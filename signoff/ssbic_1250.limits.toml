kind = "block"
kit = "asap7"
cells = 28000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.356]
against = "mean"

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.400]
against = "mean"

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 2.0

[[goal]]
figure = "bench_symbols_per_cycle"
min = 16

[[goal]]
figure = "bench_latency_cycles"
max = 32

# Speed grade at 1.25 GHz: the outline of the 1.125 GHz macro, sixteen tiles
# in two rows, the spine between them and channels under 10 um.
[[goal]]
figure = "die_area_um2"
max = 124500
