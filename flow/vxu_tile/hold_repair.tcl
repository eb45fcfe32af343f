# ==============================================================================
# hold_repair.tcl : delay cells for hold repair alone, at both levels
# ==============================================================================

# The platform's pattern *xp* in the cells not to use also bars the library's
# delay cells, so hold repair chains BUFx2 cells, about 10 ps each at FF. The
# delay cells give the delay of several buffers at less area and switched
# capacitance. They are freed for the length of a hold repair and barred
# again at once, so that synthesis, setup repair, slew repair and the clock
# tree never use them. The RVT cells leak least and are the slowest.
proc hold_delay_cells { } {
  return [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
    HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
}

# repair_timing_helper -hold, with the delay cells free while it runs and the
# layout tool's own hold options (HOLD_REPAIR_ARGS). Hold repair adds delay
# only where setup keeps the flow's setup margin; a level that needs more
# setup slack kept at its hold-padded ends than its setup repair aims at
# sets HOLD_REPAIR_SETUP_MARGIN (ps), which takes the place of that margin
# for hold repair alone.
proc repair_hold_helper { args } {
  set cells [hold_delay_cells]
  set margin {}
  if { [info exists ::env(HOLD_REPAIR_SETUP_MARGIN)] && $::env(HOLD_REPAIR_SETUP_MARGIN) ne "" } {
    set margin [list -setup_margin $::env(HOLD_REPAIR_SETUP_MARGIN)]
  }
  unset_dont_use $cells
  set failed [catch { repair_timing_helper -hold {*}[env_var_or_empty HOLD_REPAIR_ARGS] {*}$margin {*}$args } message]
  set_dont_use $cells
  if { $failed } {
    error $message
  }
}

# Power recovery on paths with slack, before hold repair: cells are sized down
# and moved to a higher threshold voltage while every path keeps at least the
# level's floor (POWER_SLACK_FLOOR, in ps) at the present parasitics. Hold
# repair comes after it, since smaller and slower cells change hold too.
proc recover_power_floor { } {
  if { ![info exists ::env(POWER_SLACK_FLOOR)] || $::env(POWER_SLACK_FLOOR) eq "" } {
    return
  }
  report_power -corner slow
  log_cmd repair_timing -recover_power 100 -setup_margin $::env(POWER_SLACK_FLOOR) -verbose
  report_power -corner slow
  report_worst_slack -max
}

# The flow's repair after global routing calls repair_timing_helper once
# without a direction, for setup and then hold, after it has barred the
# platform's list again. At that stage (PRE_GLOBAL_ROUTE_TCL) the call is
# split so that its hold half runs with the delay cells free.
proc split_grt_hold_repair { } {
  if { [llength [info commands flow_repair_timing_helper]] } {
    return
  }
  rename repair_timing_helper flow_repair_timing_helper
  proc ::repair_timing_helper { args } {
    if { [llength $args] } {
      return [flow_repair_timing_helper {*}$args]
    }
    flow_repair_timing_helper -setup
    repair_hold_helper
  }
}
