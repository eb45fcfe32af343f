# ==============================================================================
# report_place.tcl : placed timing and congestion at SS
# ==============================================================================

set out   $::env(PLACE_REPORTS)
set stage $::env(PLACE_STAGE)
file mkdir $out

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(SET_RC_TCL)
estimate_parasitics -placement

write_def $out/$::env(DESIGN_NAME)_$stage.def

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
set report [open $out/timing_$stage.rpt w]
puts $report "setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $report "setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $report "hold_wns_ps  [sta::format_time [sta::worst_slack_cmd min] 1]"
close $report

report_checks -path_delay max -group_path_count 20 -format end >> $out/timing_$stage.rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {fanout capacitance slew} \
  -digits 1 >> $out/timing_$stage.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $out/timing_$stage.rpt
report_design_area >> $out/timing_$stage.rpt
report_cell_usage >> $out/timing_$stage.rpt

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $out/congestion_$stage.rpt
