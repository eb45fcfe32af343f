# ==============================================================================
# config.mk : layout settings for the vxu block top
# ==============================================================================

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(TOP_FLOW_DIR)/../..)
TILE_VIEWS   := $(PROJECT_DIR)/build/vxu_tile/views

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export PLATFORM        = asap7
export DESIGN_NAME     = vxu
export DESIGN_NICKNAME = vxu

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/vxu/synth/synth.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/vxu_func.sdc

# ------------------------------------------------------------------------------
# Libraries, corners and the tile
# ------------------------------------------------------------------------------
export ASAP7_USE_VT   = RVT LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/vxu_tile_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/vxu_tile_FF.lib
export ADDITIONAL_LEFS += $(TILE_VIEWS)/vxu_tile.lef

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
# Stream columns of 10.8 um on both sides of the 160 um tiles. Upwards: the
# south strip of 27.0 um, then eight tiles with four control channels of 8.1 um
# and three pair channels of 5.4 um between them.
TILE_HEIGHT := $(shell awk '$$1 == "SIZE" { print $$4; exit }' $(TILE_VIEWS)/vxu_tile.lef 2>/dev/null)
DIE_HEIGHT  := $(shell awk 'BEGIN { print 27.0 + 8 * $(or $(TILE_HEIGHT),0) + 4 * 8.1 + 3 * 5.4 }')

export DIE_AREA  = 0 0 181.6 $(DIE_HEIGHT)
export CORE_AREA = 0 0 181.6 $(DIE_HEIGHT)

# The stock halo of 10 um would close the channels and stream columns to the
# placer. One row above and below each tile and ten sites beside it are kept.
export MACRO_PLACE_HALO = 0.54 0.27

export FOOTPRINT_TCL         = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL    = $(TOP_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL   = $(TOP_FLOW_DIR)/macros.tcl
export TAPCELL_TCL           = $(TOP_FLOW_DIR)/taps.tcl
export PDN_TCL               = $(TOP_FLOW_DIR)/pdn.tcl

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/vxu_tile/place_repair.tcl

# Sign-off wants a buffer at every port that switches. Most stream pins have
# their column register beside them, so the smallest RVT buffer serves, and
# its delay counts towards the stream inputs' hold.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Wire estimates
# ------------------------------------------------------------------------------
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/set_rc.tcl
override SET_RC_TCL          = $(TOP_FLOW_DIR)/set_rc.tcl
export SET_RC_TCL

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# clock_tree.tcl builds the trunk from the pin to the middle pair channel,
# the binary tree to the four control channels and the leaves, with buffers
# only in the channels. The tree builder then works only below the leaves'
# column branches, the strip and axi_clk, with buffers as in the tile, and
# post_cts.tcl pads those branches to the tiles' registers.
# The skew bound is 0: the tree builder then puts no skew on purpose into
# these trees. On the tile of record 019 a bound of 40 ps let it skew the
# column branches, and the setup repair after the tree then mended the hold
# that this skew cost with 6,015 plain buffers (2.1 mW, 4,100 cells more);
# the branches are padded to the tiles by post_cts.tcl instead.
export CTS_BUF_LIST         = BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_BUF_DISTANCE     = 60
export CTS_CLUSTER_SIZE     = 32
export CTS_CLUSTER_DIAMETER = 25
export CTS_MAX_SKEW         = 0
export CTS_MAX_SLEW         = 55
export CTS_MAX_SINK_SLEW    = 75
export CLOCK_TREE_TCL       = $(TOP_FLOW_DIR)/clock_tree.tcl

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl
export CONSTRAINTS_SDC        = $(SDC_FILE)

export SETUP_SLACK_MARGIN  = 10
export HOLD_SLACK_MARGIN   = 5

# Power recovery after the tree (hold_repair.tcl) gives up setup slack down to
# this floor, in ps at the placement's parasitics.
export POWER_SLACK_FLOOR   = 40

# The top's ECO recovers threshold voltages on sign-off's parasitics as the
# tile's does (flow/vxu_tile/eco.tcl), cells that drive clock pins left out.
# Most LVT and SLVT cells of the top are repair buffers on the broadcast
# buses to the tiles with room to spare: on one layout 8,798 of 8,997 cells
# moved, the SLVT share fell from 3.5% to 0.5% and the worst slack from
# +50.9 to +30.0 ps. The floor keeps 10 ps over the release's setup margin,
# for flat timing across the tiles' edges.
export ECO_VT_RECOVERY_FLOOR = 30

# Flat timing counts the port budgets of clk from the mean arrival of all
# registers, the tiles' included, which comes 9.6 ps before the top's own
# (record 021), so ends that inputs with budgets on clk drive keep 20 ps in
# the top's ECO (scan_en's into the register file too), and those on
# axi_clk 10 ps for sign-off's choice of reference register. Ends between
# registers, timed alike by the ECO and sign-off on the same parasitics,
# keep 6 ps as in the tile (TOP_ECO_MARGIN). Short ends first have their
# hold delay cells lengthened, down to a setup slack of 30 ps through each,
# and take a delay cell only where that is not enough. On the delivered top
# 831 of 924 short ends were lengthened and 93 took a cell, where the
# former ECO added 383 buffers; flat hold at FF rose from -0.49 to +6.0 ps,
# the top's own went from +9.1 to +6.1 ps, and setup stayed at +29.8 ps
# (record 022).
export ECO_INPUT_HOLD_MARGINS = clk 20 axi_clk 10
export ECO_HOLD_LENGTHEN = 30

export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
export SKIP_REPORT_METRICS = 1

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/vxu_tile/eco/final.gds
