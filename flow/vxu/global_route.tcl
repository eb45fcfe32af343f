# ==============================================================================
# global_route.tcl : ahead of the top's global routing (PRE_GLOBAL_ROUTE_TCL)
# ==============================================================================

# The delay cells for the flow's hold repair on global routes
source [file join [file dirname [info script]] .. vxu_tile hold_repair.tcl]
split_grt_hold_repair
