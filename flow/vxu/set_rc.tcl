# ==============================================================================
# set_rc.tcl : top wire estimates and the upper mesh layers
# ==============================================================================

source [file join [file dirname [info script]] .. vxu_tile set_rc.tcl]

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis of the final report. Values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
