# Hoatzin-CFR tile: limits from the specification
kind = "block"
kit = "asap7"

# twice the planned 28,000 cells of one tile
cells = 56000

[limits]
# the block's 3% static drop is shared: 1% in a tile, 2% in the top
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# compute clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# compute clock, scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# outline at RTL freeze: a 112.05 um square at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 12560
