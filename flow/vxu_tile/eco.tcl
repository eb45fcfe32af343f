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
# vt_recovery.tcl also gives worst_output_slack, which the hold edits use.
source [file join [file dirname [info script]] vt_recovery.tcl]
if { [info exists ::env(ECO_VT_RECOVERY_FLOOR)] && $::env(ECO_VT_RECOVERY_FLOOR) ne "" } {
  set ::env(VT_RECOVERY_FLOOR) $::env(ECO_VT_RECOVERY_FLOOR)
  recover_vt_floor
}

# ------------------------------------------------------------------------------
# Short ends
# ------------------------------------------------------------------------------
# Hold inside a tile reads 4 to 6 ps worse in flat timing at the top than in
# the tile alone, so every end under the margin at the fast corner is padded.
# An end whose worst hold path starts at an input port takes the margin of
# the clock of that port's budget in ECO_INPUT_HOLD_MARGINS (pairs of clock
# and ps), where a level sets one.
set margin $::env(ECO_HOLD_MARGIN)
set input_margins [dict create]
if { [info exists ::env(ECO_INPUT_HOLD_MARGINS)] && $::env(ECO_INPUT_HOLD_MARGINS) ne "" } {
  set input_margins [dict create {*}$::env(ECO_INPUT_HOLD_MARGINS)]
}
set widest $margin
dict for {clock clock_margin} $input_margins {
  set widest [expr { max($widest, $clock_margin) }]
}
set short_pins {}
set short_need [dict create]
foreach end [find_timing_paths -path_delay min -corner fast -slack_max $widest \
               -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_full_name [$end pin]]
  set need $margin
  set clock [get_name [$end source_clk]]
  if { [[[[$end path] start_path] pin] is_top_level_port] && [dict exists $input_margins $clock] } {
    set need [dict get $input_margins $clock]
  }
  set slack [sta::time_sta_ui [$end slack]]
  if { $slack >= $need } {
    continue
  }
  puts [format "Hold end %-60s %6.2f ps, needs %s" $pin $slack $need]
  lappend short_pins $pin
  dict set short_need $pin $need
}
puts "Hold ends under their margin ($margin ps; from inputs: $input_margins): [llength $short_pins]"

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
      dict set short_need $data_pin $margin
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
# In the tile each short end takes one buffer in front of its pin: these
# have been stream input paths with over 200 ps of setup slack at SS. The
# top lengthens hold delay cells first (ECO_HOLD_LENGTHEN, below). The
# setup check of each padded end is printed at the end.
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

# With ECO_HOLD_LENGTHEN set (ps), a short end first has the hold delay
# cells on its worst hold path (HB1 to HB3) swapped for the next longer one,
# as long as the worst setup slack through the cell stays at or above that
# many ps at the slow corner. A swap costs no cell and no new net; only the
# ends that this leaves short take a buffer.
set hold_ladder {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc eco_hold_slack { pin } {
  set ends [find_timing_paths -path_delay min -corner fast -to [get_pins $pin] -group_path_count 1]
  if { [llength $ends] == 0 } {
    return {1e30 {}}
  }
  set end [lindex $ends 0]
  return [list [sta::time_sta_ui [$end slack]] [[$end path] pins]]
}
# Lengthens the hold delay cells of one end's worst hold path until the
# end has its margin; returns 1 if it has.
proc eco_lengthen_end { pin need setup_floor } {
  global hold_ladder eco_swaps
  set tried {}
  while { 1 } {
    lassign [eco_hold_slack $pin] slack path_pins
    if { $slack >= $need } {
      return 1
    }
    # The hold delay cell nearest the end that can still be lengthened
    set swapped 0
    foreach path_pin $path_pins {
      if { [$path_pin is_top_level_port] } {
        continue
      }
      set inst [$path_pin instance]
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      set step [lsearch $hold_ladder $master]
      if { $step < 0 || $step == 3 || $name in $tried } {
        continue
      }
      set longer [lindex $hold_ladder [expr { $step + 1 }]]
      replace_cell $inst [lindex [get_lib_cells */$longer] 0]
      if { [worst_output_slack $inst] < $setup_floor } {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        lappend tried $name
        continue
      }
      puts [format "Hold end %-60s %6.2f ps: %s %s to %s" $pin $slack $name $master $longer]
      incr eco_swaps
      set swapped 1
      break
    }
    if { !$swapped } {
      return 0
    }
  }
}

# A short end that lengthening leaves short takes a buffer. With
# ECO_HOLD_LENGTHEN set, the buffer is the shortest hold delay cell, which is
# then lengthened like the others, and it goes to the input pin of the end's
# worst hold path that has the most setup slack through it, which keeps it
# off a path with little room that shares the end (an enable into the same
# register); otherwise it is a BUFx2 in front of the end itself.
proc eco_buffer_pin { pin } {
  set best $pin
  set best_slack [get_property [get_pins $pin] slack_max]
  if { $best_slack eq "" || $best_slack eq "INF" } {
    return $pin
  }
  lassign [eco_hold_slack $pin] slack path_pins
  foreach path_pin $path_pins {
    if { [$path_pin is_top_level_port] || [get_property $path_pin direction] ne "input" } {
      continue
    }
    set setup [get_property $path_pin slack_max]
    if { $setup ne "" && $setup ne "INF" && $setup > $best_slack } {
      set best [get_full_name $path_pin]
      set best_slack $setup
    }
  }
  return $best
}

set lengthen [expr { [info exists ::env(ECO_HOLD_LENGTHEN)] && $::env(ECO_HOLD_LENGTHEN) ne "" }]
set padded_pins {}
set eco_swaps 0
if { $lengthen } {
  set setup_floor $::env(ECO_HOLD_LENGTHEN)
  set lengthened 0
  foreach pin $short_pins {
    if { [eco_lengthen_end $pin [dict get $short_need $pin] $setup_floor] } {
      incr lengthened
    } else {
      lappend padded_pins $pin
    }
  }
  puts "Hold ends lengthened to their margin: $lengthened of [llength $short_pins], by $eco_swaps swaps; [llength $padded_pins] take a buffer"
} else {
  set padded_pins $short_pins
}

set index 0
set still_short 0
foreach pin $padded_pins {
  if { $lengthen } {
    set load [eco_buffer_pin $pin]
    unset_dont_use [get_lib_cells [lindex $hold_ladder 0]]
    insert_buffer -buffer_cell [lindex $hold_ladder 0] -load_pins [get_pins $load] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    set_dont_use [get_lib_cells [lindex $hold_ladder 0]]
    if { ![eco_lengthen_end $pin [dict get $short_need $pin] $setup_floor] } {
      incr still_short
    }
    puts [format "Hold end %-60s buffered at %s, %6.2f ps" $pin $load [lindex [eco_hold_slack $pin] 0]]
  } else {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  }
  incr index
}
if { $lengthen } {
  puts "Hold ends buffered: [llength $padded_pins], $still_short of them still under their margin; $eco_swaps swaps in all"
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
