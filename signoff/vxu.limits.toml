# Stromatolite-VXU block top: limits of the block implementation specification
kind = "block"
kit  = "asap7"

# Planned size: a ceiling of twice the top's own estimate of 15,000 cells
cells = 30000

# Static drop at full-load workload power. The specification allows 3% per rail
# at 1.25 times full load, so 2.4% at 1.0 times, shared between the levels:
# 2.0% for the top (bumps to tile pins) and 0.4% inside each tile.
[limits]
ir_drop_pct = 2.0

# Power and drop at the specification's corner (SS, 0.63 V, 100 C)
[power]
corner = "SS"

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["axi_clk"]
modes          = ["func"]
period_ns      = 1.818
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["clk", "axi_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# Port budgets, functional mode
[[timing.port]]
name      = ["stream_*"]
modes     = ["func"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = ["instr_*"]
modes     = ["func"]
input_ns  = [0.0, 0.410]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = ["s_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name    = ["*"]
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Port budgets, scan shift at 100 MHz
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Throughput: 16 results per core cycle in the sustained workload (17.6 G/s at 1.1 GHz)
[[goal]]
figure = "bench_results_per_cycle"
min    = 16

# Outline frozen at RTL freeze: 181.6 x 386.64 um, eight tiles of 160.0 x 38.88 um
[[goal]]
figure = "die_area_um2"
max    = 70214
