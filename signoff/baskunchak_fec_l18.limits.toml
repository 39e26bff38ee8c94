# Baskunchak-FEC 18-iteration grade, block limits from its requirements

kind = "block"
kit = "asap7"

# About 60,000 instances at two columns a cycle; ceiling of twice that
cells = 120000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_256x128 = 1.0
macro_mw.fakeram7_256x32 = 1.0

# CLOCKS
# Setup uncertainty is 3% of each period, hold uncertainty 10 ps

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.0353]

[[timing.clock]]
name = "clk_lane"
modes = ["func"]
period_ns = 5.767
uncertainty_ns = [0.010, 0.1730]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "clk_lane"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "clk_ring"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORT BUDGETS

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "pay_*"
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "rec_*"
modes = ["func"]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

# THROUGHPUT
# One codeword slot of the lane is 2,500 core cycles, and a decode that runs to the
# 18-iteration limit holds the engine for at least 18 passes of 128 cycles

[[goal]]
figure = "bench_max_decode_cycles"
min = 2304
max = 2500

# OUTLINE
# Frozen after the first full pass: die 268.704 x 193.050 um (core 264.708 x 189.270 um, 1.4:1, sized for 48% utilization)

[[goal]]
figure = "die_area_um2"
max = 51874
