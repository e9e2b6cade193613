# Hoatzin-CFR top: limits from the specification
kind = "block"
kit = "asap7"

# twice the planned 13,500 cells of the top's own logic
cells = 27000

[limits]
# the block's 3% static drop is shared: 1% in a tile, 2% in the top
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# 4 mW counted for each SRAM
[power]
macro_mw = { fakeram_256x64 = 4.0, fakeram7_64x256 = 4.0 }

# compute clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# AXI4-Lite clock, functional mode
[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "axil_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

# precoder stream
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# predistortion stream
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# slot strobe
[[timing.port]]
name = ["slot_strobe"]
modes = ["func"]
input_ns = [0.0, 0.5]

# AXI4-Lite, against the 500 MHz clock
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# one vector per 16 cycles in the sustained workload
[[goal]]
figure = "bench_vector_cycles"
max = 16

# input beat to output beat, largest over the runs that print it
[[goal]]
figure = "bench_max_latency_cycles"
max = 320

# outline at RTL freeze: the 4 by 4 tile array with 10 um channels over the spine
[[goal]]
figure = "die_area_um2"
max = 269000
