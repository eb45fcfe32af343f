# ==============================================================================
# abstract.tcl : tile LEF and one corner's timing view
# ==============================================================================

set corner $::env(ABSTRACT_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]

foreach lib $::env($libraries) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb

# The budgets are read after the tree, as in the flow. scan_en is left free
# so that the view keeps the shift arcs, which the top times in shift mode.
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

if { [string match 6_* $::env(ABSTRACT_STAGE)] } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name vxu_tile_$corner $::env(VIEWS_DIR)/vxu_tile_$corner.lib

# The outline and pins are the same at every corner. Blocking whole layers
# also covered the pins, which the top's router then could not reach
# (DRT-0073 on every tile pin), so the obstructions follow the tile's shapes.
if { $corner == "SS" } {
  write_abstract_lef $::env(VIEWS_DIR)/vxu_tile.lef
}
