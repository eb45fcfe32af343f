# ==============================================================================
# abstract.tcl : tile LEF and one corner's timing view
# ==============================================================================

set corner $::env(ABSTRACT_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]

foreach lib $::env($libraries) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(ABSTRACT_SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

write_timing_model -library_name vxu_tile_$corner $::env(VIEWS_DIR)/vxu_tile_$corner.lib

# The outline and pins are the same at every corner
if { $corner == "SS" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/vxu_tile.lef
}
