# ==============================================================================
# taps.tcl : well taps and row end caps
# ==============================================================================

# Taps every 25 um leave every cell well inside the 30 um reach of the kit.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
