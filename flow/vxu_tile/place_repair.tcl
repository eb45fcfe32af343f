# ==============================================================================
# place_repair.tcl : cells not to use in the repair after placement
# ==============================================================================

# The flow's timing repair after placement reads no list of cells not to use,
# and sized port buffers down to delay cells. The level's list is applied
# here, as at every other stage.
set_dont_use $::env(DONT_USE_CELLS)
