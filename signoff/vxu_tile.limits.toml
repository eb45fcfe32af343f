# Stromatolite-VXU lane-group tile: limits of the block implementation specification
kind = "block"
kit  = "asap7"

# Planned size: a ceiling of twice the tile's estimate of 27,000 cells
cells = 54000

# The tile's share of the 2.4% static drop at full-load workload power
[limits]
ir_drop_pct = 0.4

# Power and drop at the specification's corner (SS, 0.63 V, 100 C)
[power]
corner = "SS"

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Clocks
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline frozen at RTL freeze: 160.0 x 38.88 um (144 rows), 61.7% utilized
[[goal]]
figure = "die_area_um2"
max    = 6221
