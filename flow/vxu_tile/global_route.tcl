# ==============================================================================
# global_route.tcl : ahead of the tile's global routing (PRE_GLOBAL_ROUTE_TCL)
# ==============================================================================

# Route capacity by layer, and the delay cells for the flow's hold repair on
# global routes
source [file join [file dirname [info script]] grt_layers.tcl]
source [file join [file dirname [info script]] hold_repair.tcl]
split_grt_hold_repair
