# ==============================================================================
# vxu.toml : sign-off configuration of the block top
# ==============================================================================

include = "signoff/vxu.limits.toml"
design  = "design.json"

# axi_clk comes from the same PLL as clk, aligned with every second clk edge
related_clocks = [["clk", "axi_clk"]]

# The routed top after its hold ECO (make eco-top). The hold ECO reads the
# parasitics of the routed top before it, from a run with -D layout set to
# build/vxu. The power runs of the idle and two-tile workloads set the
# workload by -D.
[vars]
workload = "test=workload"
layout   = "build/vxu/eco"

[files]
synth = "build/vxu/synth/synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ------------------------------------------------------------------------------
# Release goals
# ------------------------------------------------------------------------------
# Full-load power of the block at SS on the sustained workload, the tiles
# included (release 1.0: 127.74 mW)
[[goal]]
figure = "power_mw"
max    = 121.0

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
# Power
# ------------------------------------------------------------------------------
# Bumps at a 50 um pitch over the block, centred on it: columns at x = 15.8,
# 65.8, 115.8 and 165.8 um and rows at y = 18.32 + 50 k um (k = 0 to 7). VDD
# and VSS alternate along rows and columns, with VDD where the column and row
# indices add up to an even number. Each bump lands on a 16 um pad over one or
# two M9 straps of its net, which are fed at the pad's centre line and 6 um to
# either side of it.
[power]
workload = "$workload"
sources.VDD = [
  ["M9", 12.40, 12.32], ["M9", 12.40, 18.32], ["M9", 12.40, 24.32], ["M9", 20.00, 12.32],
  ["M9", 20.00, 18.32], ["M9", 20.00, 24.32], ["M9", 111.20, 12.32], ["M9", 111.20, 18.32],
  ["M9", 111.20, 24.32], ["M9", 118.80, 12.32], ["M9", 118.80, 18.32], ["M9", 118.80, 24.32],
  ["M9", 65.60, 62.32], ["M9", 65.60, 68.32], ["M9", 65.60, 74.32], ["M9", 164.40, 62.32],
  ["M9", 164.40, 68.32], ["M9", 164.40, 74.32], ["M9", 172.00, 62.32], ["M9", 172.00, 68.32],
  ["M9", 172.00, 74.32], ["M9", 12.40, 112.32], ["M9", 12.40, 118.32], ["M9", 12.40, 124.32],
  ["M9", 20.00, 112.32], ["M9", 20.00, 118.32], ["M9", 20.00, 124.32], ["M9", 111.20, 112.32],
  ["M9", 111.20, 118.32], ["M9", 111.20, 124.32], ["M9", 118.80, 112.32], ["M9", 118.80, 118.32],
  ["M9", 118.80, 124.32], ["M9", 65.60, 162.32], ["M9", 65.60, 168.32], ["M9", 65.60, 174.32],
  ["M9", 164.40, 162.32], ["M9", 164.40, 168.32], ["M9", 164.40, 174.32], ["M9", 172.00, 162.32],
  ["M9", 172.00, 168.32], ["M9", 172.00, 174.32], ["M9", 12.40, 212.32], ["M9", 12.40, 218.32],
  ["M9", 12.40, 224.32], ["M9", 20.00, 212.32], ["M9", 20.00, 218.32], ["M9", 20.00, 224.32],
  ["M9", 111.20, 212.32], ["M9", 111.20, 218.32], ["M9", 111.20, 224.32], ["M9", 118.80, 212.32],
  ["M9", 118.80, 218.32], ["M9", 118.80, 224.32], ["M9", 65.60, 262.32], ["M9", 65.60, 268.32],
  ["M9", 65.60, 274.32], ["M9", 164.40, 262.32], ["M9", 164.40, 268.32], ["M9", 164.40, 274.32],
  ["M9", 172.00, 262.32], ["M9", 172.00, 268.32], ["M9", 172.00, 274.32], ["M9", 12.40, 312.32],
  ["M9", 12.40, 318.32], ["M9", 12.40, 324.32], ["M9", 20.00, 312.32], ["M9", 20.00, 318.32],
  ["M9", 20.00, 324.32], ["M9", 111.20, 312.32], ["M9", 111.20, 318.32], ["M9", 111.20, 324.32],
  ["M9", 118.80, 312.32], ["M9", 118.80, 318.32], ["M9", 118.80, 324.32], ["M9", 65.60, 362.32],
  ["M9", 65.60, 368.32], ["M9", 65.60, 374.32], ["M9", 164.40, 362.32], ["M9", 164.40, 368.32],
  ["M9", 164.40, 374.32], ["M9", 172.00, 362.32], ["M9", 172.00, 368.32], ["M9", 172.00, 374.32],
]
sources.VSS = [
  ["M9", 61.80, 12.32], ["M9", 61.80, 18.32], ["M9", 61.80, 24.32], ["M9", 69.40, 12.32],
  ["M9", 69.40, 18.32], ["M9", 69.40, 24.32], ["M9", 160.60, 12.32], ["M9", 160.60, 18.32],
  ["M9", 160.60, 24.32], ["M9", 168.20, 12.32], ["M9", 168.20, 18.32], ["M9", 168.20, 24.32],
  ["M9", 16.20, 62.32], ["M9", 16.20, 68.32], ["M9", 16.20, 74.32], ["M9", 115.00, 62.32],
  ["M9", 115.00, 68.32], ["M9", 115.00, 74.32], ["M9", 122.60, 62.32], ["M9", 122.60, 68.32],
  ["M9", 122.60, 74.32], ["M9", 61.80, 112.32], ["M9", 61.80, 118.32], ["M9", 61.80, 124.32],
  ["M9", 69.40, 112.32], ["M9", 69.40, 118.32], ["M9", 69.40, 124.32], ["M9", 160.60, 112.32],
  ["M9", 160.60, 118.32], ["M9", 160.60, 124.32], ["M9", 168.20, 112.32], ["M9", 168.20, 118.32],
  ["M9", 168.20, 124.32], ["M9", 16.20, 162.32], ["M9", 16.20, 168.32], ["M9", 16.20, 174.32],
  ["M9", 115.00, 162.32], ["M9", 115.00, 168.32], ["M9", 115.00, 174.32], ["M9", 122.60, 162.32],
  ["M9", 122.60, 168.32], ["M9", 122.60, 174.32], ["M9", 61.80, 212.32], ["M9", 61.80, 218.32],
  ["M9", 61.80, 224.32], ["M9", 69.40, 212.32], ["M9", 69.40, 218.32], ["M9", 69.40, 224.32],
  ["M9", 160.60, 212.32], ["M9", 160.60, 218.32], ["M9", 160.60, 224.32], ["M9", 168.20, 212.32],
  ["M9", 168.20, 218.32], ["M9", 168.20, 224.32], ["M9", 16.20, 262.32], ["M9", 16.20, 268.32],
  ["M9", 16.20, 274.32], ["M9", 115.00, 262.32], ["M9", 115.00, 268.32], ["M9", 115.00, 274.32],
  ["M9", 122.60, 262.32], ["M9", 122.60, 268.32], ["M9", 122.60, 274.32], ["M9", 61.80, 312.32],
  ["M9", 61.80, 318.32], ["M9", 61.80, 324.32], ["M9", 69.40, 312.32], ["M9", 69.40, 318.32],
  ["M9", 69.40, 324.32], ["M9", 160.60, 312.32], ["M9", 160.60, 318.32], ["M9", 160.60, 324.32],
  ["M9", 168.20, 312.32], ["M9", 168.20, 318.32], ["M9", 168.20, 324.32], ["M9", 16.20, 362.32],
  ["M9", 16.20, 368.32], ["M9", 16.20, 374.32], ["M9", 115.00, 362.32], ["M9", 115.00, 368.32],
  ["M9", 115.00, 374.32], ["M9", 122.60, 362.32], ["M9", 122.60, 368.32], ["M9", 122.60, 374.32],
]

# ------------------------------------------------------------------------------
# Unread inputs
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = [
  "instr_data[40]", "instr_data[41]", "instr_data[42]", "instr_data[43]", "instr_data[44]", "instr_data[45]",
  "instr_data[46]", "instr_data[47]", "instr_data[48]", "instr_data[49]", "instr_data[50]", "instr_data[51]",
  "instr_data[52]", "instr_data[53]", "instr_data[54]", "instr_data[55]", "instr_data[56]", "instr_data[57]",
  "instr_data[58]", "instr_data[59]", "instr_data[60]", "instr_data[61]", "instr_data[62]", "instr_data[63]",
  "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
]
reason = "bits 63 to 40 of the instruction word are reserved, and AXI4-Lite accesses are word aligned, so address bits 1 and 0 are not decoded"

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
gds  = "build/vxu_tile/eco/final.gds"
lib  = { slow = "build/vxu_tile/views/vxu_tile_SS.lib", typical = "build/vxu_tile/views/vxu_tile_TT.lib", fast = "build/vxu_tile/views/vxu_tile_FF.lib" }
