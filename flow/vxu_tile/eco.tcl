# ==============================================================================
# eco.tcl : hold padding on a routed layout (the tile, and the top)
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# As in the repair after the tree, scan_en is freed, so that its paths to the
# SE pins are padded for hold too: the shift mode times them, which the
# functional constraints alone would leave out of this session.
source [file join [file dirname [info script]] scan_timing.tcl]

# The flow's own extraction read hold 30 ps worse than sign-off, so the ends
# are chosen on sign-off's parasitics of the same layout.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/[dict get {slow SS fast FF} $corner].spef
}

# ------------------------------------------------------------------------------
# Threshold voltage recovery on sign-off's parasitics
# ------------------------------------------------------------------------------
# The recovery after the tree keeps 30 ps on the flow's estimates, for the
# wires still to come. On the routed layout, with sign-off's parasitics,
# each LVT or SLVT cell takes its RVT twin, or an SLVT cell its LVT twin,
# where the worst setup slack through it stays at or above
# ECO_VT_RECOVERY_FLOOR (ps). A twin has the same outline and pins, so the
# wires stand as they are, and a slower cell only adds hold slack.
if { [info exists ::env(ECO_VT_RECOVERY_FLOOR)] && $::env(ECO_VT_RECOVERY_FLOOR) ne "" } {
  source [file join [file dirname [info script]] vt_recovery.tcl]
  set ::env(VT_RECOVERY_FLOOR) $::env(ECO_VT_RECOVERY_FLOOR)
  recover_vt_floor
}

# ------------------------------------------------------------------------------
# Short ends
# ------------------------------------------------------------------------------
# Hold inside a tile reads 4 to 6 ps worse in flat timing at the top than in
# the tile alone, so every end under the margin at the fast corner is padded.
set margin $::env(ECO_HOLD_MARGIN)
set short_pins {}
foreach end [find_timing_paths -path_delay min -corner fast -slack_max $margin \
               -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_full_name [$end pin]]
  puts [format "Hold end %-60s %6.2f ps" $pin [sta::time_sta_ui [$end slack]]]
  lappend short_pins $pin
}
puts "Hold ends under $margin ps: [llength $short_pins]"

# Sign-off counts the port budgets from its own register at the mean clock
# arrival, which can differ from the one that this session picks, and read
# an AXI4-Lite input of the top 2.4 ps or more worse than this session. The
# ends that sign-off's report of the routed layout puts under the margin
# are padded too. The report lists its ten worst paths only, so more ends
# under the margin in sign-off's timing alone would still be missed.
set report [open $::env(ECO_SPEF_DIR)/hold_FF.rpt]
set data_pin ""
set last_pin ""
set report_paths 0
while { [gets $report line] >= 0 } {
  if { [regexp {^Startpoint:} $line] } {
    set data_pin ""
  } elseif { [regexp {\s[v^]\s+(\S+)\s+\(\S+\)\s*$} $line -> name] } {
    set last_pin $name
  } elseif { [regexp {data arrival time} $line] && $data_pin == "" } {
    set data_pin $last_pin
  } elseif { [regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack] } {
    incr report_paths
    set data_end [expr { [llength [get_pins -quiet $data_pin]] == 1 && ![string match */CLK $data_pin] }]
    if { $slack * 1000.0 < $margin && $data_end && $data_pin ni $short_pins } {
      puts [format "Hold end %-60s %6.2f ps in sign-off" $data_pin [expr { $slack * 1000.0 }]]
      lappend short_pins $data_pin
    }
  }
}
close $report
if { $report_paths == 0 } {
  error "no path read from sign-off's hold report $::env(ECO_SPEF_DIR)/hold_FF.rpt"
}
puts "Hold ends under $margin ps with sign-off's: [llength $short_pins] ($report_paths paths read)"

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------
# One buffer in front of each short data pin. In the tile these have been
# stream input paths with over 200 ps of setup slack at SS, at the top scan
# paths; the setup check of each padded end is printed below.
remove_fillers
# The routed tile has lost its edge keepout with the final stage, and the
# rerouted nets must keep out of it as before (ECO_KEEPOUT_TCL).
if { [info exists ::env(ECO_KEEPOUT_TCL)] && $::env(ECO_KEEPOUT_TCL) != "" } {
  source $::env(ECO_KEEPOUT_TCL)
}
global_route -start_incremental

# A level's own edits of the routing (ECO_REROUTE_TCL)
if { [info exists ::env(ECO_REROUTE_TCL)] && $::env(ECO_REROUTE_TCL) != "" } {
  source $::env(ECO_REROUTE_TCL)
}

set index 0
foreach pin $short_pins {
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
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions

# ------------------------------------------------------------------------------
# Padded ends
# ------------------------------------------------------------------------------
# The new nets have no parasitics here, so these figures are a first check.
foreach pin $short_pins {
  report_checks -path_delay min -corner fast -through [get_pins $pin] -format end
  report_checks -path_delay max -corner slow -through [get_pins $pin] -format end
}

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
file copy -force $::env(ECO_BASE_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
