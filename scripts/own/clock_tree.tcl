# ==============================================================================
# clock_tree.tcl : clock arrival at every flop, flat
# ==============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set out [open $::env(FLAT_OUT) w]

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------
# Late arrival of the rising edge at each register clock pin, in ps from the
# block pin. Clock gates are part of the tree, not sinks. Arrivals are only
# searched on demand, so a slack query comes first.
worst_slack -max
set sinks 0
foreach clock [all_clocks] {
  foreach pin [all_registers -rise_clock [get_name $clock] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if { [string match ICG* $cell] } {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if { $path == "NULL" } {
      puts $out "UNTIMED [get_full_name $pin]"
      continue
    }
    puts $out [format "SINK %s %.2f %s" [get_name $clock] [expr { [$path arrival] * 1e12 }] [get_full_name $pin]]
    incr sinks
  }
}

# ------------------------------------------------------------------------------
# Registers at the block ports
# ------------------------------------------------------------------------------
# Endpoints of paths from the data inputs and startpoints of paths to the
# outputs. scan_en reaches every flop and is left out.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if { [get_name $port] != "scan_en" } {
    lappend inputs $port
  }
}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  puts $out "PORTREG [get_full_name [get_cells -of_objects [$end pin]]]"
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set start [[[$end path] start_path] pin]
  if { ![$start is_top_level_port] } {
    puts $out "PORTREG [get_full_name [get_cells -of_objects $start]]"
  }
}

puts $out "END $sinks"
close $out
