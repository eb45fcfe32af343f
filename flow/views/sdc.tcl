# ==============================================================================
# sdc.tcl : one mode's constraints written out against the layout
# ==============================================================================

foreach lib $::env(WC_NLDM_LIB_FILES) {
  read_liberty $lib
}
if { [info exists ::env(VIEWS_TILE_LIB)] } {
  read_liberty $::env(VIEWS_TILE_LIB)
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# The port budgets count from the mean clock arrival of this layout at SS.
# Writing them out names the register that stands for that mean, so the file
# reads in any timer without the sign-off command's SDC procedures.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(VIEWS_SDC)
