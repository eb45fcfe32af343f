# ==============================================================================
# flat_timing.tcl : worst paths across the tile boundary, flat
# ==============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set out [open $::env(FLAT_OUT) w]

set tile_inputs  {}
set tile_outputs {}
foreach pin [get_pins -of_objects $tile_instances] {
  if { [get_property $pin direction] == "input" } {
    lappend tile_inputs $pin
  } elseif { [get_property $pin direction] == "output" } {
    lappend tile_outputs $pin
  }
}

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------
# Into a tile, out of a tile, and over the whole flat design
foreach side {max min} check {setup hold} {
  foreach group {all into out_of} {
    set through {}
    if { $group == "into" } {
      set through [list -through $tile_inputs]
    } elseif { $group == "out_of" } {
      set through [list -through $tile_outputs]
    }
    set ends [find_timing_paths -path_delay $side {*}$through -group_path_count 1 -endpoint_path_count 1 \
                -sort_by_slack]
    if { [llength $ends] == 0 } {
      puts $out "PATH $check $group none"
      continue
    }
    set end [lindex $ends 0]
    set start [[[$end path] start_path] pin]
    puts $out [format "PATH %s %s %.2f %s %s" $check $group [expr { [$end slack] * 1e12 }] \
                 [get_full_name $start] [get_full_name [$end pin]]]
  }
}
puts $out "END"
close $out
