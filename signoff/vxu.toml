# ==============================================================================
# vxu.toml : sign-off configuration of the block top
# ==============================================================================

include = "signoff/vxu.limits.toml"
design  = "design.json"

# axi_clk comes from the same PLL as clk, aligned with every second clk edge
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/vxu/synth/synth.v"
def   = "build/vxu/final.def"
gds   = "build/vxu/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vxu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vxu_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------------------
# The resets come from the chip's reset controller and are registered beside
# their pins, so each takes the budget of the interface in its clock domain.
[[timing.port]]
name     = ["rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.410]

[[timing.port]]
name     = ["axi_rst_n"]
modes    = ["func"]
input_ns = [0.0, 1.000]

# A tile chain crosses up to 385 um of the top between its tile pin and the
# south edge, so the scan ports keep the stream budget.
[[timing.port]]
name     = ["scan_en", "scan_in"]
modes    = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.320]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ------------------------------------------------------------------------------
# Hardened tile
# ------------------------------------------------------------------------------
[[macro]]
name = "vxu_tile"
lef  = "build/vxu_tile/views/vxu_tile.lef"
gds  = "build/vxu_tile/final.gds"
lib  = { slow = "build/vxu_tile/views/vxu_tile_SS.lib", typical = "build/vxu_tile/views/vxu_tile_TT.lib", fast = "build/vxu_tile/views/vxu_tile_FF.lib" }
