# ==============================================================================
# model_check.tcl : port timing of the top with the tiles' views
# ==============================================================================

# Settings come from the environment: CHECK_LIBS, CHECK_NETLIST, CHECK_SPEF,
# CHECK_SDC, CHECK_PART (index/count) and CHECK_REPORT.
foreach name {CHECK_LIBS CHECK_NETLIST CHECK_SPEF CHECK_SDC CHECK_PART CHECK_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "error: $name is not set"
    exit 1
  }
}

catch { suppress_msg 1212 198 }

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design vxu

set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(CHECK_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(CHECK_SPEF)
sta::set_path_divider /

# ------------------------------------------------------------------------------
# Constraints, as for the model
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# The model carries no uncertainty: the chip adds its own on top of the
# model's checks, so the flat figures are taken without it.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]

report_parasitic_annotation

# ------------------------------------------------------------------------------
# Worst path of each port at each side and clock
# ------------------------------------------------------------------------------
lassign [split $::env(CHECK_PART) /] part parts
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ports {}
foreach port [all_inputs] {
  if { [get_full_name $port] ni $clock_ports } {
    lappend ports [list from [get_full_name $port]]
  }
}
foreach port [all_outputs] {
  lappend ports [list to [get_full_name $port]]
}
set ports [lsort -index 1 $ports]

set report [open $::env(CHECK_REPORT) w]
set index 0
foreach item $ports {
  lassign $item side port
  if { $index % $parts == $part } {
    sta::redirect_string_begin
    report_checks -$side [get_ports $port] -path_delay min_max -group_path_count 1 \
      -format full_clock_expanded -digits 3
    puts $report "=== $side $port"
    puts $report [sta::redirect_string_end]
  }
  incr index
}
close $report
