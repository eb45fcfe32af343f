# ==============================================================================
# taps.tcl : well taps and row end caps around the tiles
# ==============================================================================

# The row halo matches the macro halo. One row above and below each tile
# keeps the channel rails clear of the tile's own rails at its edge.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $halo_x -halo_width_y $halo_y

# The tiles' clock gates take their sites beside the taps
source [file join [file dirname [info script]] gate_sites.tcl]
