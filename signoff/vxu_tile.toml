# ==============================================================================
# vxu_tile.toml : sign-off configuration of the lane-group tile
# ==============================================================================

include = "signoff/vxu_tile.limits.toml"
design  = "designs/vxu_tile.json"

# The routed tile after its hold ECO (make eco-tile). The hold ECO reads the
# parasitics of the routed tile before it, from a run with -D layout set to
# build/vxu_tile. The power runs of the idle and two-tile workloads set the
# workload by -D.
[vars]
workload = "test=workload"
layout   = "build/vxu_tile/eco"

[power]
workload = "$workload"

[files]
synth = "build/vxu_tile/synth/synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vxu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vxu_tile_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------------------
# One budget for each tile pin, which the top uses too, so that every path
# through the pin adds up to the period with the uncertainty counted once.
[[timing.port]]
name      = ["e_in", "w_in"]
modes     = ["func"]
input_ns  = [0.0, 0.273]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["e_thru", "w_thru"]
modes     = ["func"]
output_ns = [0.0, 0.306]
load_ff   = 4

[[timing.port]]
name      = ["e_res", "w_res", "e_res_we", "w_res_we"]
modes     = ["func"]
output_ns = [0.0, 0.455]
load_ff   = 4

# The control edge is reached over up to 385 um of repeated M7 from the south
# strip, which holds the registers that drive it.
[[timing.port]]
name      = ["instr_valid", "instr", "coef_load", "coef_index", "coef_data", "rst_n", "scan_en", "scan_in"]
modes     = ["func"]
input_ns  = [0.0, 0.545]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["busy"]
modes     = ["func"]
output_ns = [0.0, 0.545]
load_ff   = 4

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.545]
load_ff   = 10

[[timing.port]]
name      = ["*"]
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------------------
# Port budgets, scan shift
# ------------------------------------------------------------------------------
# The top's 3.0 ns at the block pins, and the wire to the tile
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
