# ==============================================================================
# global_place.tcl : after the tile's global placement
# ==============================================================================

source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
