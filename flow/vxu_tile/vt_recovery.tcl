# ==============================================================================
# vt_recovery.tcl : RVT cells on paths with slack, for internal power
# ==============================================================================

# Setup repair picks each cell's threshold voltage for slack and area, and
# leaves LVT and SLVT cells on paths that meet with room. Besides leaking
# more, those cells draw 15 to 30% more internal power at each switching
# than their RVT twins (the library's tables), which counts at full load.
# With VT_RECOVERY_FLOOR set (ps), each LVT or SLVT cell outside the clock
# network takes its RVT twin, the cells with the most slack first, and keeps
# it only if the worst setup slack through the cell stays at or above the
# floor at the slow corner; an SLVT cell that misses the floor in RVT tries
# its LVT twin. Slower cells can only add hold slack.
proc worst_output_slack { inst } {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if { $slack ne "" && $slack ne "INF" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc recover_vt_floor { } {
  if { ![info exists ::env(VT_RECOVERY_FLOOR)] || $::env(VT_RECOVERY_FLOOR) eq "" } {
    return
  }
  set floor $::env(VT_RECOVERY_FLOOR)
  set candidates {}
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if { ![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base vt] } {
      continue
    }
    if { [string match clkbuf* [get_full_name $inst]] || [string match ICG* $master] } {
      continue
    }
    # The top's own clock trunk and padding buffers drive clock pins too
    set drives_clock 0
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      if { [sta::is_clock $pin] } {
        set drives_clock 1
      }
    }
    if { $drives_clock } {
      continue
    }
    set rvt [get_lib_cells -quiet */${base}_ASAP7_75t_R]
    if { [llength $rvt] == 0 } {
      continue
    }
    set slack [worst_output_slack $inst]
    if { $slack > $floor } {
      lappend candidates [list $slack $inst $master [lindex $rvt 0]]
    }
  }
  set kept 0
  set to_lvt 0
  set undone 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack inst master rvt
    if { [worst_output_slack $inst] <= $floor } {
      continue
    }
    replace_cell $inst $rvt
    if { [worst_output_slack $inst] >= $floor } {
      incr kept
      continue
    }
    # An SLVT cell that is too slow in RVT tries its LVT twin
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
    set lvt [get_lib_cells -quiet */[string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]]
    if { [string match *_ASAP7_75t_SL $master] && [llength $lvt] } {
      replace_cell $inst [lindex $lvt 0]
      if { [worst_output_slack $inst] >= $floor } {
        incr to_lvt
        continue
      }
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
    }
    incr undone
  }
  puts "Threshold voltage recovery above $floor ps: [llength $candidates] candidates, $kept moved to RVT, $to_lvt SLVT moved to LVT, $undone taken back"
  report_worst_slack -max
}
