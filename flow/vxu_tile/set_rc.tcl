# ==============================================================================
# set_rc.tcl : wire estimates, clock nets on M5
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um. The tree is routed on M4 to
# M6 and mostly on M5, which has 19, so the stock value overstates insertion.
set_wire_rc -clock -layer M5
