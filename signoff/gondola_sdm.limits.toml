# GONDOLA-SDM top level, as the specification states it

kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# each candidate table counts 5 mW: its Liberty gives about 3.0 mW at the core clock, and 2.0 mW is added
# the noise table's Liberty already gives more than its stated 1 mW, so nothing is added for it
[power]
macro_mw = { fakeram7_256x256 = 2.0 }

# core clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9275
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# fabric clock
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# symbols from carrier recovery, an abutting neighbour
[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_R"

# LLRs to the FEC deinterleaver, across a channel
[[timing.port]]
name = "east_*"
modes = ["func"]
output_ns = [0.0, 0.465]
load_ff = 10.0

# AHB-Lite from a distant hub
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# every other port and mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput and latency of the sustained workload
[[goal]]
figure = "bench_symbols_per_cycle"
min = 8.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 14

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# the outline frozen at RTL freeze: 190.186 x 808.380 um, from the tile's outline, the table column
# and the channels; a narrower outline stays within it
[[goal]]
figure = "die_area_um2"
max = 153743.0
