# ==============================================================================
# post_cts.tcl : port budgets after the tree, timing repair
# ==============================================================================

source [file join [file dirname [info script]] clock_leaves.tcl]
buffer_clock_port
rvt_clock_leaves

# The port budgets count from the mean register arrival, which exists only
# once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
source [file join [file dirname [info script]] scan_timing.tcl]
source [file join [file dirname [info script]] hold_repair.tcl]
source [file join [file dirname [info script]] vt_recovery.tcl]
estimate_parasitics -placement

# Nets that the functional case analysis kept still now switch, and some
# gate enables were never sized for their loads.
repair_design_helper
repair_timing_helper -setup
recover_power_floor
recover_vt_floor
repair_hold_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
