# ==============================================================================
# report_stage.tcl : timing, tree and area of a saved stage
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
switch $::env(REPORT_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    source $::env(FASTROUTE_TCL)
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  extracted {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
  }
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
set report [open $::env(REPORT_FILE) w]
puts $report "stage        $::env(REPORT_STAGE)"
puts $report "parasitics   $::env(REPORT_PARASITICS)"
puts $report "setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $report "setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $report "hold_wns_ps  [sta::format_time [sta::worst_slack_cmd min] 1]"
puts $report "hold_tns_ps  [sta::format_time [sta::total_negative_slack_cmd min] 1]"
close $report

# ------------------------------------------------------------------------------
# Details by corner
# ------------------------------------------------------------------------------
foreach corner $::env(CORNERS) {
  puts "=== corner $corner"
  report_clock_latency -corner $corner
  report_clock_skew -corner $corner
  report_clock_skew -hold -corner $corner
  report_checks -path_delay max -corner $corner -group_path_count 10 -format end
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end
  report_checks -path_delay max -corner $corner -fields {fanout capacitance slew} -digits 1
  report_checks -path_delay min -corner $corner -fields {fanout capacitance slew} -digits 1
}

# Power at SS with the flow's default activity, to compare stages and runs
report_power -corner slow

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage
