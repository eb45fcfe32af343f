# ==============================================================================
# global_route.tcl : ahead of the tile's global routing (PRE_GLOBAL_ROUTE_TCL)
# ==============================================================================

# Route capacity by layer, the delay cells for the flow's hold repair on
# global routes, and the M6 tracks beside the side pins kept free
source [file join [file dirname [info script]] grt_layers.tcl]
source [file join [file dirname [info script]] hold_repair.tcl]
split_grt_hold_repair

# M6 kept free beside the side pins
set keepout_layers    {M6}
set keepout_own_track {}
set keepout_via_below {M6}
source [file join [file dirname [info script]] edge_keepout.tcl]
