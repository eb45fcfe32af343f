# ==============================================================================
# synth.tcl : gatesyn script for one level of the block
# ==============================================================================

lassign $argv top outdir sdc source_list liberty_list blackbox synth_sdc

proc read_lines { path } {
  set channel [open $path r]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return $lines
}

set_thread_count 3

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
foreach liberty [read_lines $liberty_list] {
  read_liberty $liberty
}

# DFFHQx4 has no scan twin, and the rest follows the platform's own list.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
# Every register of the RTL keeps its name, value and polarity, so that the
# register-by-register checks against the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------
if {$blackbox ne "-"} {
  read_rtl -top $top -blackbox $blackbox {*}[read_lines $source_list]
} else {
  read_rtl -top $top {*}[read_lines $source_list]
}

read_sdc -read_dir /opt/signoff $sdc

# Budgets that synthesis alone reads, over those of the level's SDC
if {$synth_sdc ne "-"} {
  read_sdc -read_dir /opt/signoff $synth_sdc
}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synthesize -stages $outdir/stages

report_results
report_results     > $outdir/results.txt
report_estimate    > $outdir/estimate.txt
report_checks -path_count 4 > $outdir/paths.txt
report_cell_usage  > $outdir/cells.txt
report_self_check  > $outdir/self_check.txt

write_netlist $outdir/synth.v
