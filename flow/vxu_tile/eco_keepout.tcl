# ==============================================================================
# eco_keepout.tcl : the tile's edge keepouts for its hold ECO
# ==============================================================================

# M4 and M5 as from the floorplan, M6 as from global routing
source [file join [file dirname [info script]] edge_keepout.tcl]

set keepout_layers    {M6}
set keepout_own_track {}
set keepout_via_below {M6}
source [file join [file dirname [info script]] edge_keepout.tcl]
