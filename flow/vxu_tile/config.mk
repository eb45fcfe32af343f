# ==============================================================================
# config.mk : layout settings for the vxu_tile partition
# ==============================================================================

TILE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR   := $(abspath $(TILE_FLOW_DIR)/../..)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export PLATFORM        = asap7
export DESIGN_NAME     = vxu_tile
export DESIGN_NICKNAME = vxu_tile

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/vxu_tile/synth/synth.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/vxu_tile_func.sdc

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------
export ASAP7_USE_VT   = RVT LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The platform assigns this list after the design settings are read, so only an
# override keeps DFFHQx4 out. It has no scan twin. The platform's pattern *xp*
# is narrowed to the delay cells (HB*xp67), which hold repair alone may use.
# The other fractional-drive cells (NAND2xp5, INVxp33 and the like) are the
# smallest of their functions and are allowed to repair and power recovery.
override DONT_USE_CELLS = *x1p*_ASAP7* HB*xp*_ASAP7* SDF* ICG* DFFHQx4*
export DONT_USE_CELLS

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# 160.0 um wide and 144 rows of 0.27 um, with the core filling the die. The
# height gives 60% utilization at the first placement.
export DIE_AREA  = 0 0 160.0 38.88
export CORE_AREA = 0 0 160.0 38.88

export FOOTPRINT_TCL        = $(TILE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL   = $(TILE_FLOW_DIR)/scan_swap.tcl
export TAPCELL_TCL          = $(TILE_FLOW_DIR)/taps.tcl
export PDN_TCL              = $(TILE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(TILE_FLOW_DIR)/edge_keepout.tcl

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# Global route capacity by layer, from the routed tile's track use. Set ahead
# of global routing only, so that placement is unchanged. The same hook frees
# the delay cells for the hold half of the flow's repair on global routes.
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW_DIR)/global_route.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY         = 0.66
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/global_place.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TILE_FLOW_DIR)/place_repair.tcl

# ------------------------------------------------------------------------------
# Wire estimates
# ------------------------------------------------------------------------------
export LAYER_PARASITICS_FILE = $(TILE_FLOW_DIR)/set_rc.tcl
override SET_RC_TCL          = $(TILE_FLOW_DIR)/set_rc.tcl
export SET_RC_TCL

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The clock enters at the centre of the control edge. The tile is 160 um wide,
# so two buffer spans reach either end. The tree is built of LVT buffers at a
# slew of 55 ps at SS (about 40 ps at TT, against the limit of 60), because
# the library's own aim of 37.5 ps gave seven levels and 300 ps of insertion
# against the 220 ps budget. Skew is bounded well inside the 45 ps that port
# registers may lie from the mean.
# Clusters of 25 um left 333 leaf buffers with 13 registers each on average,
# below the 32 that the slew aim allows; at 50 um the tree has 234 leaves and
# draws 0.16 mW less (record 019). The leaves then take their RVT twins
# (clock_leaves.tcl, CLOCK_LEAVES_RVT), which draw about 15% less internal
# power. Both together put the tile's insertion at about 237 ps, over the
# plan's share of 220 ps; the top's tree takes the difference.
export CTS_BUF_LIST         = BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_BUF_DISTANCE     = 60
export CTS_CLUSTER_SIZE     = 32
export CTS_CLUSTER_DIAMETER = 50
export CTS_MAX_SKEW         = 30
export CTS_MAX_SLEW         = 55
export CTS_MAX_SINK_SLEW    = 75
export CLOCK_LEAVES_RVT     = 1

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TILE_FLOW_DIR)/post_cts.tcl
export CONSTRAINTS_SDC        = $(SDC_FILE)

# A hold margin of 20 ps took 3,371 hold buffers, most of them on the scan
# chains, and left global routing one track short. 10 ps gave 2.7 ps of hold
# at FF in sign-off with no overflow, and 7.4 ps once the repair kept slack
# in hand. Without that, 8 ps serves, with about 200 fewer hold cells
# (record 017).
export SETUP_SLACK_MARGIN  = 10
export HOLD_SLACK_MARGIN   = 8

# Hold repair keeps the release's setup margin of 20 ps at the ends that it
# pads; the setup repair keeps the flow's 10 ps (HOLD_REPAIR_SETUP_MARGIN,
# hold_repair.tcl).
export HOLD_REPAIR_SETUP_MARGIN = 20

# Setup repair leaves LVT and SLVT cells on paths that meet with room, and
# they draw more internal power than RVT cells. After it, every such cell
# whose worst setup slack stays at or above 30 ps takes its RVT twin
# (vt_recovery.tcl, VT_RECOVERY_FLOOR, in ps): 4,275 cells, 0.12 mW
# (record 019). The floor is 10 ps over the release's setup margin, for the
# wires still to come.
export VT_RECOVERY_FLOOR = 30

# The tile's ECO repeats that recovery on sign-off's parasitics of the routed
# layout (eco.tcl), down to 25 ps, 5 ps over the release's setup margin: on
# one tile it moved 4,531 more cells and saved 0.22 mW of 13.29 (record 021).
export ECO_VT_RECOVERY_FLOOR = 25

# The tile runs no power recovery after the tree (POWER_SLACK_FLOOR, as at
# the top): below the floor it first sped cells up, and it left more SLVT
# cells and more leakage than without it (record 017).
export SKIP_REPORT_METRICS = 1
