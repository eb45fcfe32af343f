# ==============================================================================
# post_cts.tcl : top port budgets after the tree, timing repair
# ==============================================================================

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
source [file join [file dirname [info script]] .. vxu_tile scan_timing.tcl]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Padding of the column branches, the strip and axi_clk
# ------------------------------------------------------------------------------
# Each column branch is padded to the arrival at its two tiles' registers,
# which is the arrival at the tiles' clock pins plus the views' insertion.
# The strip and axi_clk are padded to the mean of the columns, so that the
# port registers and the paths between the two clocks see no offset: first
# the root, up to the latest of its clock gates' registers, then each gate
# and the free registers on their own.
source [file join [file dirname [info script]] clock_procs.tcl]
set tiles     [tile_instances]
set insertion [tile_insertion]
set columns   {}
dict for {column group} $::clock_tree_groups {
  lassign $group first pins
  set tile_pins {}
  foreach tile [lrange $tiles $first [expr { $first + 1 }]] {
    lappend tile_pins "[$tile getName]/clk"
  }
  set target [expr { [mean_arrival $tile_pins] + $insertion }]
  lappend columns [pad_branch $column A $pins $target]
}
set target [expr { [tcl::mathop::+ {*}$columns] / [llength $columns] }]
foreach root {clk_strip axi_clk_root} {
  pad_split_branch $root $target
}
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Hold cells
# ------------------------------------------------------------------------------
# The column registers are balanced against the tiles' own flops, about 450 ps
# from the clock pin at SS. The 5% derates then part the mean register, which
# the stream inputs count from, and the capturing register by about 45 ps, so
# every stream input misses hold by 45 ps at FF and 55 ps at SS. Plain
# buffers give 10 ps each, so hold repair takes the delay cells
# (hold_repair.tcl).
source [file join [file dirname [info script]] .. vxu_tile hold_repair.tcl]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
repair_design_helper
repair_timing_helper -setup
recover_power_floor
repair_hold_helper -max_buffer_percent 60
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
