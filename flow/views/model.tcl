# ==============================================================================
# model.tcl : block top timing model at one corner
# ==============================================================================

set corner $::env(VIEWS_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# Only this corner's cells and tile view are loaded, so that no delay of
# another corner can reach the model.
foreach lib $::env($libraries) {
  read_liberty $lib
}
read_liberty $::env(VIEWS_TILE_LIB)
read_db $::env(VIEWS_ODB)

# The layout tool's own timing settings for the model (VIEWS_TIMING_TCL):
# the model is timed as sign-off times the layout.
if { [info exists ::env(VIEWS_TIMING_TCL)] && $::env(VIEWS_TIMING_TCL) ne "" } {
  source $::env(VIEWS_TIMING_TCL)
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The top's nets only. The tiles are timed by their own views.
read_spef $::env(VIEWS_SPEF)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# As for the tile's views, scan_en is left free so that the model keeps the
# shift arcs.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

report_parasitic_annotation

write_timing_model -library_name vxu_$corner $::env(VIEWS_LIB)
