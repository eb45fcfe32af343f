# ==============================================================================
# eco.tcl : hold padding on the routed tile
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------
# Sign-off found these data pins a fraction of a picosecond short of hold at
# FF. Each gets one buffer in front of it, which costs no setup on these
# stream input paths.
remove_fillers
global_route -start_incremental

set index 0
foreach pin $::env(ECO_HOLD_PINS) {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  incr index
}

detailed_placement
global_route -end_incremental

# ------------------------------------------------------------------------------
# Routing, fill and supplies
# ------------------------------------------------------------------------------
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(RESULTS_DIR)/6_eco.odb
write_def $::env(ECO_DEF)
